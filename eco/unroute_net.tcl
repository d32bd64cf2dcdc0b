source tools/layout.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set built [wiring_faults]

# UNROUTED NET
# The wiring of the first routed signal net with three pins or more is taken out of the loaded database,
# which is never written back.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 3 || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  break
}
set unrouted [wiring_faults]
puts "wiring-fault: $built faults as built, $unrouted with the wiring of [$net getName] taken out"
if {$unrouted <= $built} {
  error "the wiring check did not count the unrouted net [$net getName]"
}
