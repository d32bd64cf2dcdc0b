# OUTLINE
# The core is solved for the placeable area, which is the core less the
# macros, their keep-outs and the channel mouths. cell_area counts standard
# cells with taps, scan, clock tree and repair cells, without fill.
#
# RTL freeze (E = 96): the routed block of run route-e96-c has 15,900 um2 of
# cells and taps without fill, 10.2% over its placement. That is the area.
#
# 15,900 / 0.66 = 24,091 um2 placeable. The 39 macros take 48,080 um2.
# Keep-outs take about 7,370 um2: 16 bank channels of 4.144 x 84 um (5,570),
# the channels between the register files' backs and the tables' pins (337),
# 2.16 um halos where a pin side or a back faces rows (454), 0.54 um halos
# above and below (356) and 18 soft channel mouths of 8.464 x 4.32 um (658).
# The core is then about 79,545 um2, or 223.0 um high at 1.6:1. Its height
# goes in steps of 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so
# that both bank rows lie on the tracks, and the width follows on the
# 0.432 um grid beside the table column of 16.848 um and eight bank pairs of
# 37.584 um.
set cell_area 15900.0
set utilization 0.66
set aspect_ratio 1.6
set core_margin 2.16    ;# core to die, room for the pins
set x_step 0.432        ;# sites (0.054), M3 (0.036) and M5 (0.048) tracks meet
set y_step 2.16         ;# rows (0.27) and M4 tracks (0.048) meet
set channel_min 4.0     ;# um between the banks of a facing pair (KEEP-OUTS)

# A revision with an outline of its own (the compact revision) gives these
# figures as floorplan_<name> in its flow settings; the margin may then differ
# between the west and east edges (x) and the north and south edges (y).
foreach name {cell_area utilization aspect_ratio core_margin channel_min} {
  if {[info exists ::floorplan_$name]} { set $name [set ::floorplan_$name] }
}
set core_margin_x [expr {[info exists ::floorplan_core_margin_x] ? $::floorplan_core_margin_x : $core_margin}]
set core_margin_y [expr {[info exists ::floorplan_core_margin_y] ? $::floorplan_core_margin_y : $core_margin}]

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# MACROS
# Banks, tables and register files are found by master, and the way and bank
# of each bank by its instance name.
set banks {}
set tables {}
set regfiles {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram_256x64 { lappend tables $inst }
    fakeregfile_* { lappend regfiles $inst }
  }
}
if {[llength $banks] != 32 || [llength $tables] != 3 || [llength $regfiles] != 4} {
  error "floorplan: expected 32 banks, 3 tables and 4 register files, found\
    [llength $banks], [llength $tables] and [llength $regfiles]"
}

set macro_area 0.0
foreach inst [concat $banks $tables $regfiles] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set regfile_width [um [[[lindex $regfiles 0] getMaster] getWidth]]
set queue_height 0.0
set hold_height 0.0
foreach inst $regfiles {
  set height [um [[$inst getMaster] getHeight]]
  if {[string match *u_queue_* [$inst getName]]} {
    set queue_height [expr {$queue_height + $height}]
  } else {
    set hold_height [expr {$hold_height + $height}]
  }
}

# KEEP-OUTS
# Each macro keeps 2.16 um free of rows at its sides, for pin access and the
# macro grid, and two rows above and below. A facing pair's channel is
# narrower than its two halos, so it holds no rows. It only has to take the
# M4 stubs and first vias of 534 pins: their wires climb to M6 and run over
# the banks on M5 and M7, which the macros leave free. The register files
# stand a channel's width from the tables' pins, backs to them. A soft
# blockage covers each channel and its open end, so that global placement
# leaves the fan-out free, while repair and hold buffers may still go there.
set pin_halo 2.16
set edge_halo 0.54
set mouth_depth 4.32
set mouth_flare 2.16

set pairs_per_row [expr {[llength $banks] / 4}]
set pair_pitch [snap_up [expr {2 * $bank_width + $channel_min}] $x_step]
set channel [expr {$pair_pitch - 2 * $bank_width}]
set bank_row_width [expr {$pairs_per_row * $pair_pitch}]
set table_column [snap_up $table_width $x_step]
set hold_facing [expr {$table_height - ($bank_height - $hold_height)}]   ;# beside the context table
set tables_open [expr {3 * $table_height - $queue_height - $hold_facing}]  ;# table pins facing rows
set channels [expr {2 * $pairs_per_row + 2}]

# Channels; pin sides of the register files, table pins facing rows and the
# hold buffer's back above the context table; halos above and below; mouths.
set keepout_area [expr {$channel * (2 * $pairs_per_row * $bank_height + $queue_height + $hold_facing) \
  + $pin_halo * ($queue_height + $hold_height + $tables_open + $hold_height - $hold_facing) \
  + $edge_halo * (2 * $bank_row_width + 2 * $table_width + 3 * $regfile_width) \
  + $channels * ($channel + 2 * $mouth_flare) * $mouth_depth}]

# CORE AND DIE
set core_area [expr {$cell_area / $utilization + $macro_area + $keepout_area}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $y_step) * $y_step}]
set band_height [expr {$core_height - 2 * $bank_height}]
set strip_width [snap_up [expr {$core_area / $core_height - $table_column - $bank_row_width}] $x_step]
set core_width [expr {$strip_width + $table_column + $bank_row_width}]
if {$channel >= 2 * $pin_halo} {
  error "floorplan: channel of [format %.3f $channel] um would hold rows"
}
if {$band_height < 14.0 || $strip_width < $regfile_width + $channel + $pin_halo + 14.0} {
  error "floorplan: band of [format %.2f $band_height] um or west strip of\
    [format %.2f $strip_width] um too small for the macros beside them"
}
puts [format "floorplan: core %.3f x %.3f um, band %.2f um, west strip %.3f um, channel %.3f um" \
  $core_width $core_height $band_height $strip_width $channel]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set site_name [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getName]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin_x}] [expr {$core_uy + $core_margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] \
  ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Every macro has its pins on M4 along its left edge. A macro is moved away
# from the core edge it leans on until its pins lie on M4 tracks.
proc place_on_track {inst x y orient direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set pin_y ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$pin_y eq "" || $center < $pin_y} { set pin_y $center }
      }
    }
  }
  set y_dbu [dbu $y]
  set miss [expr {($y_dbu + $pin_y - $origin) % $pitch}]
  if {$miss != 0} {
    set y_dbu [expr {$direction eq "up" ? $y_dbu + $pitch - $miss : $y_dbu - $miss}]
  }
  place_macro -macro_name [$inst getName] -exact -orientation $orient \
    -location [list [format %.3f $x] [format %.3f [um $y_dbu]]]
}

# Tables: the table column stands at the west end of the bank rows, so that
# the band is open to the west strip over its whole height. The schedule
# halves fill the north row's end, low half on top, and the context table
# sits at the south row's end, flush with the core's bottom, under a bay of
# rows that opens onto the band. All face the west strip.
set strip_edge [expr {$core_lx + $strip_width}]
set bank_edge [expr {$strip_edge + $table_column}]
set north_row_y [expr {$core_uy - $bank_height}]
set south_row_top [expr {$core_ly + $bank_height}]
# Stacked macros stand stack_gap apart: abutted, the pins and obstructions at
# their common edge broke M4 spacing and the router shorted a pin of one to
# the other's supply bar.
set stack_gap 0.54
foreach inst $tables {
  set name [$inst getName]
  if {[string match *u_sched_lo* $name]} {
    place_on_track $inst $strip_edge [expr {$core_uy - $table_height}] R0 down
  } elseif {[string match *u_sched_hi* $name]} {
    place_on_track $inst $strip_edge [expr {$core_uy - 2 * $table_height - $stack_gap}] R0 down
  } elseif {[string match *u_context* $name]} {
    place_on_track $inst $strip_edge $core_ly R0 up
  } else {
    error "floorplan: unknown table $name"
  }
}

# Bank rows: banks 0 to 3 of way w in the north row, 4 to 7 in the south, in
# pairs 2w and 2w+1 of the row. Each pair is FN then N (MY then R0), pins
# facing the channel, and pairs abut back to back. The first pair's back
# meets the table column's.
foreach inst $banks {
  if {![regexp {g_way\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> way bank]} {
    error "floorplan: no way and bank in [$inst getName]"
  }
  set pair [expr {2 * $way + ($bank % 4) / 2}]
  set x [expr {$bank_edge + $pair * $pair_pitch}]
  set orient MY
  if {$bank % 2} {
    set x [expr {$x + $bank_width + $channel}]
    set orient R0
  }
  if {$bank < 4} {
    place_on_track $inst $x $north_row_y $orient down
  } else {
    place_on_track $inst $x $core_ly $orient up
  }
}

# Register files in the west strip, pins facing west and backs a channel
# away from the tables' pins: the request queue from the north corner down,
# the hold buffer from the band's edge down. The hold buffer stays off the
# south edge, whose west end takes the icpl_ pins in the ECO.
set regfile_x [expr {$strip_edge - $channel - $regfile_width}]
set queue_top $core_uy
set hold_top $south_row_top
foreach name [lsort [lmap inst $regfiles {$inst getName}]] {
  set inst [$block findInst $name]
  set height [um [[$inst getMaster] getHeight]]
  if {[string match *u_queue_* $name]} {
    place_on_track $inst $regfile_x [expr {$queue_top - $height}] R0 down
    set queue_top [expr {[um [lindex [$inst getLocation] 1]] - $stack_gap}]
  } elseif {[string match *u_hold_* $name]} {
    place_on_track $inst $regfile_x [expr {$hold_top - $height}] R0 down
    set hold_top [expr {[um [lindex [$inst getLocation] 1]] - $stack_gap}]
  } else {
    error "floorplan: unknown register file $name"
  }
}

# Halos are kept symmetric: a halo box with its left above its right reads
# back exchanged.
foreach inst [concat $banks $tables $regfiles] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $pin_halo] [dbu $edge_halo] [dbu $pin_halo] [dbu $edge_halo]
}

# ROWS AND TAPS
# Rows are cut around each macro and its halo; tapcell alone would cut at the
# macro's edge. The endcaps are tap cells too, so every row piece is
# tapped at both ends. Pieces under 14 um would be left without taps beside a
# macro: none should arise here, and any that does is dropped.
set tap_distance 25
cut_rows -row_min_width 14
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -row_min_width 14

# CHANNEL BLOCKAGES
# Every FN bank has its channel to its right, with its mouth on the side of
# the band. A register file's channel runs from its back to the tables' pins,
# with the mouth at its south end, where the tables go on past it.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core_mid_y [expr {($core_ly + $core_uy) / 2}]
foreach inst $banks {
  if {[$inst getOrient] ne "MY"} continue
  lassign [box_of $inst] x0 y0 x1 y1
  set region [list [expr {$x1 - $mouth_flare}] $y0 [expr {$x1 + $channel + $mouth_flare}] $y1]
  if {$y0 > $core_mid_y} {
    lset region 1 [expr {$y0 - $mouth_depth}]
  } else {
    lset region 3 [expr {$y1 + $mouth_depth}]
  }
  create_blockage -soft -region $region
}
foreach stack {u_queue_ u_hold_} {
  set boxes {}
  foreach inst $regfiles {
    if {[string match *${stack}* [$inst getName]]} { lappend boxes [box_of $inst] }
  }
  set x1 [lindex $boxes 0 2]
  set facing {}
  foreach box $boxes {
    foreach table $tables {
      lassign [box_of $table] tx0 ty0 tx1 ty1
      set low [expr {max([lindex $box 1], $ty0)}]
      set high [expr {min([lindex $box 3], $ty1)}]
      if {$high > $low} { lappend facing $low $high }
    }
  }
  set low [tcl::mathfunc::min {*}$facing]
  set high [tcl::mathfunc::max {*}$facing]
  create_blockage -soft -region [list $x1 $low $strip_edge $high]
  create_blockage -soft -region [list [expr {$x1 - $mouth_flare}] [expr {$low - $mouth_depth}] \
    [expr {$strip_edge + $mouth_flare}] $low]
}

# PINS
# Ports are found by prefix and spread evenly over a stretch of their edge,
# on the tracks of their layer: west and east on M4, north on M5. The west
# edge holds 456 pins, the north edge 376 and the east edge the 66 scan and
# test pins beside the band.
proc ports_matching {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[regexp $pattern [$bterm getName]]} { lappend ports [$bterm getName] }
  }
  return [lsort -command compare_ports $ports]
}

# Single-bit ports first, then the bits of each bus in ascending order.
proc compare_ports {a b} {
  set a_bus [regexp {^(.*)\[(\d+)\]$} $a -> a_name a_bit]
  set b_bus [regexp {^(.*)\[(\d+)\]$} $b -> b_name b_bit]
  if {$a_bus != $b_bus} { return [expr {$a_bus - $b_bus}] }
  if {!$a_bus} { return [string compare $a $b] }
  if {$a_name ne $b_name} { return [string compare $a_name $b_name] }
  return [expr {$a_bit - $b_bit}]
}

proc place_edge_pins {ports edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set width [um [$tech_layer getWidth]]
  set length 0.24
  set die [$block getDieArea]
  set step [expr {($to - $from) / [llength $ports]}]
  set along [expr {$from + $step / 2}]
  foreach port $ports {
    set track [um [expr {round(([dbu $along] - $origin) / double($pitch)) * $pitch + $origin}]]
    switch $edge {
      west { set location [list [expr {[um [$die xMin]] + $length / 2}] $track] }
      east { set location [list [expr {[um [$die xMax]] - $length / 2}] $track] }
      north { set location [list $track [expr {[um [$die yMax]] - $length / 2}]] }
      south { set location [list $track [expr {[um [$die yMin]] + $length / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set along [expr {$along + $step}]
  }
}

# West, north to south. Going north from the south-west corner the icpl_ pins
# run from icpl_data[63] down to icpl_data[0], then icpl_valid and icpl_ready,
# ten tracks (0.48 um) apart. The ECO mirrors them onto the south edge, ten
# M5 tracks apart, so that every pin stays exactly as far from the corner.
set icpl_ports [ports_matching {^icpl_}]
set icpl_pitch 0.48
set icpl_top [expr {$core_ly + [llength $icpl_ports] * $icpl_pitch}]
set west_ports [concat [ports_matching {^treq_}] [ports_matching {^ireq_}] [ports_matching {^tcpl_}]]
if {$icpl_top - $core_ly > $strip_width - $pin_halo} {
  error "floorplan: the ECO's icpl_ pins would reach past the west strip"
}
place_edge_pins [lreverse $icpl_ports] west M4 $core_ly $icpl_top
place_edge_pins [lreverse $west_ports] west M4 $icpl_top $core_uy

# North: the AXI4-Lite pins over the west strip. Every way takes every bit of
# the fill port, so its pins are gathered over the middle of the bank rows,
# ten tracks apart, around the clocks and resets.
set clock_ports [concat [ports_matching {^(clk|cfg_clk)$}] [ports_matching {^(rst_n|cfg_rst_n)$}]]
set fill_ports [ports_matching {^fill_}]
set fill_pitch 0.48
set fill_split [expr {[llength $fill_ports] / 2}]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]
set clock_west [expr {$core_mid_x - 4}]
set clock_east [expr {$core_mid_x + 4}]
place_edge_pins [ports_matching {^axi_}] north M5 $core_lx $strip_edge
place_edge_pins [lrange $fill_ports 0 [expr {$fill_split - 1}]] north M5 \
  [expr {$clock_west - $fill_split * $fill_pitch}] $clock_west
place_edge_pins $clock_ports north M5 $clock_west $clock_east
place_edge_pins [lrange $fill_ports $fill_split end] north M5 \
  $clock_east [expr {$clock_east + ([llength $fill_ports] - $fill_split) * $fill_pitch}]

# East: scan_in[k] beside scan_out[k], with the test controls in the middle.
set scan_ports {}
foreach scan_in [ports_matching {^scan_in\[}] {
  regexp {\[(\d+)\]} $scan_in -> chain
  lappend scan_ports $scan_in "scan_out\[$chain\]"
}
set half [expr {[llength $scan_ports] / 2}]
set east_ports [concat [lrange $scan_ports 0 [expr {$half - 1}]] [ports_matching {^(test_mode|scan_en)$}] \
  [lrange $scan_ports $half end]]
place_edge_pins $east_ports east M4 $south_row_top $north_row_y

# ROUTING LAYERS
# Signals stay on M1 to M7, M1 for pin access only; M8 and M9 carry supply.
set_routing_layers -signal M2-M7

# REPORT
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set placeable [expr {$placeable + [um [$box dx]] * [um [$box dy]]}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$box xMax], [$rbox xMax]) - max([$box xMin], [$rbox xMin])}]
    set dy [expr {min([$box yMax], [$rbox yMax]) - max([$box yMin], [$rbox yMin])}]
    if {$dx > 0 && $dy > 0} { set placeable [expr {$placeable - [um $dx] * [um $dy]}] }
  }
}
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "floorplan: placeable %.0f um2, %.1f%% at %.0f um2 of cells (the netlist and taps hold %.0f um2 now)" \
  $placeable [expr {100 * $cell_area / $placeable}] $cell_area $netlist_area]
