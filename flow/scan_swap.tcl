set stage_input 2_1_floorplan
source flow/setup.tcl

# SYNCHRONIZERS
# The flops of the synchronizers stay plain flops, off the scan chains.
set synchronizers [dict create]
set file [open $build/1_synth.sync]
foreach name [split [string trim [read $file]] \n] {
  dict set synchronizers $name 1
}
close $file

# SWAP
# SDFHx* stores !(SE ? SI : D) and shows it on QN, as DFFHQNx* does with D, so each flop keeps its function
# and its size with D, CLK and QN where they were; SE goes to scan_en, SI stays open until the stitch.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} continue
  if {[dict exists $synchronizers [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    lappend unscannable "$name ($master)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$origin
  $scan setPlacementStatus $status
  incr swapped
}
if {[llength $unscannable]} {
  error "[llength $unscannable] flops have no scan twin: [lrange $unscannable 0 9]"
}

set report [open $build/reports/2_2_scan_swap.rpt w]
puts $report "scan flops     $swapped"
puts $report "synchronizers  $kept"
close $report
puts "scan swap: $swapped flops, $kept synchronizer flops kept"
if {$kept != [dict size $synchronizers]} {
  error "[dict size $synchronizers] synchronizer flops listed, $kept found"
}

global_connect
save_stage 2_2_scan_swap
