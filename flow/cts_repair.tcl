set stage_input 4_1_cts
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# PORT BUDGETS
# The constraints are read again on estimated wires, so that the ports count from the tree's mean arrival.
estimate_parasitics -placement
read_constraints
tighten_port_holds
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# USEFUL SKEW
# A register whose setup misses by more than repair closes and whose own paths have the slack to spare gets
# its clock later, behind a chain of buffers on its leaf net. The registers of one leaf net share a chain,
# as long as the least of their spare slacks allows. Registers on port paths stay, since sign-off holds
# them near the mean arrival.
proc on_port_path {inst} {
  set name [$inst getName]
  with_output_to_variable into {report_checks -from [all_inputs -no_clocks] -to [get_pins $name/D] -format end}
  with_output_to_variable out {report_checks -from [get_pins $name/CLK] -to [all_outputs] -format end}
  regexp {\((MET|VIOLATED)\)} "$into$out"
}

set ends $build/reports/4_2_useful_skew.tsv
write_failing_paths [expr {-$useful_skew_from_ps}] SS $ends
set file [open $ends]
set header [split [gets $file] \t]
set wanted [dict create]
while {[gets $file line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $header value [split $line \t] {list $key $value}]]]
  if {[dict get $row check] ne "setup" || ![regexp {^(.*)/D$} [dict get $row end] -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [on_port_path $inst]} continue
  set clock [[$inst findITerm CLK] getNet]
  set spare 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack]} {
        set spare [expr {min($spare, $slack)}]
      }
    }
  }
  set need [expr {$useful_skew_margin_ps - [dict get $row slack]}]
  set allowed [expr {$spare - $useful_skew_margin_ps}]
  dict lappend wanted [$clock getName] [list $inst $need $allowed]
}
close $file
set delayed 0
dict for {net_name registers} $wanted {
  set need [tcl::mathfunc::max {*}[lmap item $registers {lindex $item 1}]]
  set allowed [tcl::mathfunc::min {*}[lmap item $registers {lindex $item 2}]]
  set delay [expr {min($need, $allowed)}]
  set count [expr {int(ceil($delay / $useful_skew_step_ps))}]
  if {$delay < $useful_skew_step_ps / 2 || $count < 1} {
    puts [format "useful skew: %s left, %.1f ps wanted, %.1f ps to spare" $net_name $need $allowed]
    continue
  }
  set loads [lmap item $registers {get_pins "[[lindex $item 0] getName]/CLK"}]
  lassign [[lindex $registers 0 0] getLocation] x y
  set micron [$block getDbUnitsPerMicron]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [insert_buffer -buffer_cell $useful_skew_buffer -load_pins $loads -buffer_name useful_skew \
      -net_name useful_skew_net -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
    [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    set loads [list [get_pins "[get_name $buffer]/A"]]
  }
  [[[$block findInst [get_name $buffer]] findITerm A] getNet] setSigType CLOCK
  incr delayed [llength $registers]
  puts [format "useful skew: %s on %s delayed by %d buffers for %.1f ps wanted, %.1f ps to spare" \
    [lmap item $registers {[lindex $item 0] getName}] $net_name $count $need $allowed]
}
puts "useful skew: $delayed registers delayed"
estimate_parasitics -placement
report_worst_slack -max -digits 1

# PRICES
# The tree costs the clock-gate enables and the paths into gated registers up to 5 % of the period; with a
# higher price on period the repair also moves the tree for misses of that size, and the core has room.
price_repair_area $repair_area_per_period

# DESIGN RULES
# The nets of the ports under case analysis, scan_en and test_mode, are repaired too; the rest of their
# trees follows below.
repair_design_held_ports $slew_margin_pct $cap_margin_pct

# SETUP
repair_timing -setup -setup_margin $setup_margin_ps

# HOLD
# Every scene counts: func and shift, each at SS and FF.
source tools/repair.tcl
repair_hold $setup_margin_ps $hold_margin_ps

# TEST CONTROLS
# The slews on the test control trees grew by up to 15 % from these estimates to extraction, so they get
# a wider margin.
source flow/test_controls.tcl
lift_test_case_analysis
puts "slew and capacitance violations with the test controls free: [limit_violations]"
repair_design -slew_margin $test_control_slew_margin_pct -cap_margin $cap_margin_pct
read_constraints
check_test_controls
check_port_buffers

# LEGALIZATION
source flow/port_buffers.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach scene {SS FF shift_SS shift_FF} {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
save_stage 4_2_cts_repair
