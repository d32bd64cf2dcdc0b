# The base database is read from BUILD_DIR, and every result goes to ECO_DIR.
set stage_input 6_final
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
set build $::env(ECO_DIR)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ICPL PORTS
# The bus goes east from the south-west corner: icpl_data[63] down to icpl_data[0], then icpl_valid and
# icpl_ready. That mirrors the base's order about the corner, so the new routes do not cross.
set data {}
set controls {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^icpl_data\[(\d+)\]$} $name -> bit]} {
    lappend data [list $bit $name]
  } elseif {[string match icpl_* $name]} {
    lappend controls $name
  }
}
set ports [concat [lmap item [lsort -integer -decreasing -index 0 $data] {lindex $item 1}] \
  [lsearch -inline -exact $controls icpl_valid] [lsearch -inline -exact $controls icpl_ready]]
if {[llength $data] != 64 || [llength $ports] != 66 || [llength $controls] != 2} {
  error "eco: expected icpl_data\[63:0\], icpl_valid and icpl_ready, found [llength $data] data and $controls"
}

# Where each pin stands now, as its distance from the south-west corner along the west edge
set die [$block getDieArea]
set before {}
foreach port $ports {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  if {[$box xMin] != [$die xMin]} {
    error "eco: $port is not on the west edge of the base"
  }
  lappend before [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
}

# SOUTH EDGE
# As in the floorplan: one pin every 0.48 um from the core's west end, each on the nearest M5 track, at
# the layer's least width and 0.24 um long.
set pitch 0.48
set length 0.24
set layer [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set width [expr {double([$layer getWidth]) / $micron}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $micron}]

foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set moved 0
set first ""
foreach port $ports offset $before {
  set along [expr {round(($core_west + ($moved + 0.5) * $pitch) * $micron)}]
  set x [expr {double(round(double($along - $origin) / $step) * $step + $origin) / $micron}]
  place_pin -pin_name $port -layer M5 -location [list $x [expr {double([$die yMin]) / $micron + $length / 2}]] \
    -pin_size [list $width $length]
  if {abs($x - $offset) > 0.001} {
    puts [format "eco: %s at %.3f um on the south edge, %.3f um from the corner on the west edge" \
      $port $x $offset]
  }
  if {$first eq ""} { set first $x }
  incr moved
}
puts [format "eco: %d icpl_ pins on the south edge, from %.3f um" $moved $first]

# ICPL NETS
# Their old wires lead to the west edge, so they go, and global routing takes the nets anew.
set rerouted {}
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] == 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -verbose -congestion_report_file $build/reports/eco_1_congestion.rpt
puts "eco: [llength $rerouted] icpl_ nets routed anew,\
  [expr {[llength $ports] - [llength $rerouted]}] reserved inputs without loads"

# CHECK
# Every moved net's route must now reach its pin at the south edge.
foreach name $rerouted {
  set low ""
  foreach guide [[$block findNet $name] getGuides] {
    set y [[$guide getBox] yMin]
    if {$low eq "" || $y < $low} { set low $y }
  }
  if {$low eq "" || $low > [$die yMin] + 2 * [[$block getCoreArea] yMin]} {
    error "eco: the global route of $name does not reach the south edge"
  }
}
save_stage eco_1_pins
