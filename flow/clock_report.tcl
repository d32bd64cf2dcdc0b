set stage_input 6_final
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl

# PARASITICS
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $build/6_final.spef
}
read_constraints
set block [ord::get_db_block]

# LEVELS
# Buffers, inverters and clock gates between the clock port and each register's clock pin
set levels [dict create]
proc net_levels {net} {
  global levels
  set name [$net getName]
  if {[dict exists $levels $name]} {
    return [dict get $levels $name]
  }
  if {[llength [$net getBTerms]]} {
    dict set levels $name [list 0 [[lindex [$net getBTerms] 0] getName]]
    return [dict get $levels $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  lassign [net_levels [[$inst findITerm $input] getNet]] count port
  dict set levels $name [list [expr {$count + 1}] $port]
  return [dict get $levels $name]
}

# Mid-point of early and late arrival of the rising clock at a pin
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# INSERTION DELAY, LEVELS AND SPREAD
set report $build/reports/6_final.clock.rpt
set file [open $report w]
puts $file "Clock trees of the final layout on extracted wires: rising-edge arrival at the registers' clock pins"
puts $file "(mid-point of early and late), in ps, and the buffers, inverters and clock gates on the way from the port."
puts $file ""
puts $file [format "%-8s %-6s %9s %9s %9s %9s %7s %7s %7s" clock scene registers min mean max "levels" "" ""]
puts $file [format "%-8s %-6s %9s %9s %9s %9s %7s %7s %7s" "" "" "" "" "" "" min mean max]
set registers {}
foreach inst [$block getInsts] {
  # Spare flops (a revision's spare_prefix) have their clock pin tied and are on no tree.
  if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} continue
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach scene {SS FF} {
  set by_clock [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    lassign [net_levels $net] count port
    set arrival [pin_arrival "[$inst getName]/CLK" $scene]
    if {$arrival eq ""} continue
    dict lappend by_clock $port [list $arrival $count]
  }
  dict for {port rows} $by_clock {
    set arrivals [lmap row $rows {lindex $row 0}]
    set counts [lmap row $rows {lindex $row 1}]
    puts $file [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %7d %7.2f %7d" $port $scene [llength $rows] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$counts] \
      [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] [tcl::mathfunc::max {*}$counts]]
  }
}
puts $file ""
close $file

# SKEW AND THE WORST PATH
# The worst setup path with its clock paths written out shows the launch and capture latencies that the 5% OCV
# acts on, and the common part that the reconvergence credit gives back.
report_clock_skew -scenes SS -digits 1 >> $report
report_clock_skew -hold -scenes FF -digits 1 >> $report
report_checks -scenes SS -path_delay max -format full_clock_expanded -digits 1 >> $report
