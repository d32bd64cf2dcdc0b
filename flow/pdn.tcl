# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 and M6 straps over the rows and the
# macros, M7 and M8 to spread the current, and M9 straps that are the block's
# supply pins. Pitches are per net; VDD and VSS alternate at half the pitch.
# Pitches on M5 to M7 are whole numbers of tracks, since -snap_to_grid would
# stretch them otherwise.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.376 -offset 1.344 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.376 -offset 1.344 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.504 -offset 5.376 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants V6 cuts 45 nm apart, and V8 arrays at 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. M5 straps over each
# macro pick them up and join the core's M6 straps: every 4.32 um over the
# SRAMs, every 2.16 um over the register files, which draw their 1 mW from a
# quarter of the area. A macro's grid keeps core straps out of its halo on the
# pin side only (die frame, so FN pins are on the right); halos on other sides
# would reach into abutting macros and cut their straps. Where two register
# files abut, an M6 strap only grazes the end of their straps and pdngen
# warns (PDN-0110); the other M6 straps join them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram_* $master] && ![string match fakeregfile_* $master]} continue
  set pin_halo [expr {[[$inst getHalo] xMin] / double($dbu)}]
  set halo [expr {[$inst getOrient] eq "MY" ? [list 0 0 $pin_halo 0] : [list $pin_halo 0 0 0]}]
  set pitch [expr {[string match fakeregfile_* $master] ? 2.16 : 4.32}]
  set grid macro_[$inst getId]
  set pattern "^[regsub -all {\W} [$inst getName] {\\&}]\$"
  define_pdn_grid -name $grid -macro -voltage_domains CORE -halo $halo -instances [list $pattern]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -pitch $pitch -offset 1.08 -snap_to_grid
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021). Values per um of minimum width, from the extraction
# rules; a later stage that analyzes the grid needs the same two lines.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
