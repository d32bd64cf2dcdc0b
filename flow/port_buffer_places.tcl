# PORT BUFFERS UNDER THEIR PINS
# Sourced by the repair stage after the port buffers are inserted, when a revision's settings set
# north_port_buffers_in_band. A north pin over the north bank row has rows within reach only in the band
# below the row or in the west strip, and legalization takes the nearer: on the compact outline the
# westmost fill_ pins stand about as far from the west strip's top as from the band, and fill_valid's
# buffer went to the strip, 81 um west of its pin, on the way to no load (run compact-a1 at global route:
# -30.5 ps on the fill clock gate of way 2, with 226 ps from the pin to the gate's enable). Each such
# port's buffer is set in the band's top row, under its pin, and legalized there with the rest.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set north_row_bottom ""
set north_row_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getCoreArea] yMax] - [$box dy] / 2} continue
  set halo [$inst getHalo]
  set bottom [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
  if {$north_row_bottom eq "" || $bottom < $north_row_bottom} { set north_row_bottom $bottom }
  if {$north_row_west eq "" || [$box xMin] < $north_row_west} { set north_row_west [$box xMin] }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  if {[$box yMax] != $die_top || [$box xMin] < $north_row_west} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}] \
    [expr {$north_row_bottom - 2 * $height}]
  incr moved
}
puts "port buffers set under their north pins over the bank row: $moved"
