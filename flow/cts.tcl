set stage_input 3_place
set both_corners 1
source flow/setup.tcl
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at the resistance of the lowest layers; the trunks run on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TEST CONTROLS
source flow/test_controls.tcl
check_test_controls

# CLOCK GATES
# The duty-cycle gates need 75 to 85 ps of enable setup at SS, twice the plain ones' 40 to 46, and the
# tree clocks a gate well ahead of its registers. Placement repair may have chosen them; they go back to
# the plain gate of the same threshold voltage.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[0-9p]+DC_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$vt]
    incr swapped
  }
}
puts "duty-cycle clock gates replaced: $swapped"

# MEMORY CLOCK PINS
# The tree builder puts the memories on a macro tree of its own, balanced apart from the registers, so that
# their arrival follows no register and each corner moves it differently, which costs hold buffers at the
# memory inputs. Their clock pins leave the clock nets for the build and are hung on the register tree
# after it.
# A memory clock pin behind a clock gate of its own (the low-power revision) keeps its gate, and the gate's
# clock pin leaves the clock nets instead: the gate takes the place of the memory's clock buffer below.
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^ICGx} [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend memory_gates [list [$driver getInst] $iterm [[$gate_clock getNet] getName]]
      $gate_clock disconnect
      continue
    }
    lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off: [llength $memory_clocks]"
puts "memory clock gates taken off: [llength $memory_gates]"

# TREE
build_clock_tree $cts_root_buffer $cts_buffers $cts_max_skew $cts_max_slew

# MEMORY CLOCK PINS BACK
# Each memory gets a clock buffer of its own beside the leaf buffer of the register tree that lies nearest
# its clock pins, fed by the net that feeds that leaf. The north banks have their clock pins at the core's
# top edge, some 85 um from the nearest rows, so their nets keep to M4 and above on the clock rule. A memory
# that is still later than the registers' mean arrival takes its feed one level further up the tree.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# The net that feeds a buffer of the tree, and the net that feeds its driver in turn
proc feed_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Mid-point of early and late arrival of the rising clock at a pin
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

create_ndr -name $clock_ndr_name -width $clock_ndr_width -spacing $clock_ndr_spacing
set memories [dict create]
foreach item $memory_clocks {
  lassign $item iterm root_name
  dict lappend memories [list [$iterm getInst] $root_name] $iterm
}
set leaves [dict create]
set memory_buffers {}
foreach key [dict keys $memories] {
  lassign $key memory root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [register_leaves [$block findNet $root_name]]
  }
  lassign [[lindex [dict get $memories $key] 0] getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for [$memory getName]"
  }
  set name "[$memory getName]_clock"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $memories $key] {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer $memory [[lindex [dict get $memories $key] 0] getMTerm]]
  route_net_on_layers $memory_clock_layers ${name}_net
  assign_ndr -ndr $clock_ndr_name -net ${name}_net
  puts [format "%s: clock buffer beside %s, %.1f um from its clock pins" [$memory getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
# A memory clock gate is set beside the register leaf nearest its memory's clock pin, fed like a memory's
# clock buffer, and sized to drive the memory's clock net.
foreach item $memory_gates {
  lassign $item gate iterm root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [register_leaves [$block findNet $root_name]]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for [$gate getName]"
  }
  regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt
  $gate swapMaster [[ord::get_db] findMaster ${memory_clock_gate_cell}_ASAP7_75t_$vt]
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate setLocation {*}[$best getLocation]
  $gate setPlacementStatus PLACED
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  lappend memory_buffers [list $gate [$iterm getInst] [$iterm getMTerm] CLK]
  route_net_on_layers $memory_clock_layers [$net getName]
  assign_ndr -ndr $clock_ndr_name -net [$net getName]
  puts [format "%s: clock gate beside %s, %.1f um from its clock pin" [$gate getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

set clock_tree_built 1
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk SS]
  set raised 0
  foreach item $memory_buffers {
    lassign $item buffer memory mterm input
    if {$input eq ""} { set input A }
    set late [expr {[pin_arrival "[$memory getName]/[$mterm getName]" SS] - $mean}]
    set higher [feed_net [[$buffer findITerm $input] getNet]]
    if {$late > $memory_clock_lag && $higher ne "NULL"} {
      [$buffer findITerm $input] disconnect
      [$buffer findITerm $input] connect $higher
      incr raised
    }
  }
  puts "memory clocks fed one level higher: $raised"
  if {!$raised} break
}
foreach item $memory_buffers {
  lassign $item buffer memory mterm
  puts [format "%s: clocked %.1f ps after the registers' mean at SS" [$memory getName] \
    [expr {[pin_arrival "[$memory getName]/[$mterm getName]" SS] - $mean}]]
}

# CLOCK BALANCE
# cfg_clk is clk divided by two outside the block, and the configuration registers meet core registers
# every cfg_clk cycle, on paths timed at one clk period. Its tree is small and so early: a chain of
# buffers at its root delays it until its registers see the mean arrival of the clk registers at SS.
estimate_parasitics -placement
set late [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival cfg_clk SS]}]
puts [format "cfg_clk registers %.1f ps ahead of clk registers" $late]
set root [[$block findBTerm cfg_clk] getNet]
lassign [[lindex [$root getITerms] 0] getAvgXY] found x y
set micron [$block getDbUnitsPerMicron]
set delays 0
set step $cts_balance_step
while {$late > $step / 2} {
  insert_buffer -net [$root getName] -buffer_cell $cts_delay_buffer -buffer_name cfg_clk_delay \
    -net_name cfg_clk_delay_net -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr delays
  estimate_parasitics -placement
  set before $late
  set late [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival cfg_clk SS]}]
  set step [expr {$before - $late}]
  if {$step <= 0 || $delays > 20} {
    error "cfg_clk balance: a buffer at the root gained [format %.1f $step] ps"
  }
}
puts [format "cfg_clk: %d delay buffers at the root, %.1f ps from the clk registers' mean" $delays $late]

# TRUNK RULE
# Nets of the tree that reach no register or memory take the clock rule; the leaf nets keep the default
# rule, so that they reach their pins on the lower layers.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr $clock_ndr_name -net [$net getName]
    incr trunks
  }
}
puts "trunk nets on $clock_ndr_name: $trunks"

# TREE AS BUILT
# The memory feeds, the delay chain and the trunk rule are taken into the tree, so that timing repair may
# still move it within the skew limit.
rebalance_clock_tree $cts_max_skew

# SCAN ORDER
# A revision that sets scan_leaf_order stitches each chain again in the order of the clock leaves, now that
# they exist (flow/scan_leaf_order.tcl).
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source flow/scan_leaf_order.tcl
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts.rpt
report_clock_skew -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
puts [format "mean arrival at SS: clk %.1f ps, cfg_clk %.1f ps" [mean_clock_arrival clk SS] [mean_clock_arrival cfg_clk SS]]
puts [format "mean arrival at FF: clk %.1f ps, cfg_clk %.1f ps" [mean_clock_arrival clk FF] [mean_clock_arrival cfg_clk FF]]
report_design_area
save_stage 4_1_cts
