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

# Mid-point of early and late arrival of the rising clock at a pin
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "eco2: no rising clock arrival at $pin in $scene"
  }
  expr {($early + $late) / 2}
}

# NEW REGISTERS ON THEIR LEAVES
# Each new register's clock arrival against the other registers on its leaf, at both corners, with the
# leaf's load from the patch's report.
set loads [dict create]
set file [open $build/reports/eco2_1_patch.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s+(\S+)\s+leaf (\S+)\s+load (\d+) -> (\d+)} $line -> name leaf before after]} {
    dict set loads $name [list $leaf $before $after]
  }
}
close $file
if {![dict size $loads]} {
  error "eco2: no clock leaves in $build/reports/eco2_1_patch.rpt"
}
set report [open $build/reports/eco2_clocks.rpt w]
puts $report "New registers on the clock leaves of the final layout, extracted wires: rising-edge arrival (mid-point of"
puts $report "early and late) at the register and at the leaf's other sinks, in ps."
puts $report ""
puts $report [format "%-44s %-20s %-9s %-6s %8s %8s %8s %8s %8s" register leaf load corner arrival "min" "mean" "max" "offset"]
dict for {name item} $loads {
  lassign $item leaf before after
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  if {[$net getName] ne $leaf} {
    error "eco2: $name is on [$net getName], not on $leaf as the patch reported"
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend others [$iterm getInst]
    }
  }
  foreach scene {SS FF} {
    set arrival [pin_arrival [[$inst findITerm CLK] getName] $scene]
    set values {}
    foreach other $others {
      lappend values [pin_arrival [[$other findITerm CLK] getName] $scene]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-44s %-20s %-9s %-6s %8.1f %8.1f %8.1f %8.1f %+8.1f" $name $leaf "$before->$after" $scene \
      $arrival [lindex $values 0] $mean [lindex $values end] [expr {$arrival - $mean}]]
  }
}
close $report

# CHANGED ENDPOINTS
# Setup at SS and hold at FF at the data pin of every register that the patch added or reconnected.
set endpoints {}
set file [open $build/eco2_0_edits.tcl]
foreach line [split [string trim [read $file]] \n] {
  set words [lassign $line kind]
  if {$kind eq "flop" || ($kind eq "reconnect" && [lindex $words 1] eq "D")} {
    lappend endpoints [lindex $words 0]
  }
}
close $file
set report [open $build/reports/eco2_clocks.rpt a]
puts $report ""
puts $report "Slack at the data pins of the new and reconnected registers, extracted wires, in ps."
puts $report ""
puts $report [format "%-48s %10s %10s" register "setup SS" "hold FF"]
set worst_setup ""
set worst_hold ""
foreach name [lsort -unique $endpoints] {
  set pin [[[$block findInst $name] findITerm D] getName]
  set setup [get_property [find_timing_paths -to [get_pins $pin] -path_delay max -scenes SS] slack]
  set hold [get_property [find_timing_paths -to [get_pins $pin] -path_delay min -scenes FF] slack]
  puts $report [format "%-48s %10.1f %10.1f" $name $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts $report [format "%-48s %10.1f %10.1f" "worst of [llength [lsort -unique $endpoints]]" $worst_setup $worst_hold]
close $report
