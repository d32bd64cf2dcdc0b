set stage_input 3_1_global_place
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The clock port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set roots $start [[lindex $bterms 0] getName]
      return [dict get $roots $start]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] comes from [$inst getName] ($master)"
    }
  }
  dict set roots $start [dict get $roots $net]
  return [dict get $roots $net]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DOMAINS
set roots [dict create]
set domain(clk) {}
set domain(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend domain([clock_root [[$inst findITerm CLK] getNet]]) [list $inst {*}[center $inst]]
}
if {[array size domain] != 2} {
  error "scan flops on clocks other than clk and cfg_clk: [array names domain]"
}

# CHAIN ORDER
# Flops are cut into horizontal bands of equal count. Each chain starts at its scan_in pin on the east
# edge, runs west through the lower half of its band and back east through the upper half.
proc order_band {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [lsort -real -decreasing -index 1 [lrange $flops 0 $half-1]] [lsort -real -index 1 [lrange $flops $half end]]
}

proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $scan_config_chain} {
    lappend core_chains [list $chain [pin_y "scan_in\[$chain\]"]]
  }
}
set core_chains [lsort -real -index 1 $core_chains]
set bands [llength $core_chains]
set flops [lsort -real -index 2 $domain(clk)]
set count [llength $flops]
set start 0
for {set band 0} {$band < $bands} {incr band} {
  set end [expr {($band + 1) * $count / $bands}]
  set order([lindex $core_chains $band 0]) [order_band [lrange $flops $start $end-1]]
  set start $end
}
set order($scan_config_chain) [order_band $domain(cfg_clk)]

# STITCH
# Every SDFH inverts from SI to QN, so a chain inverts once for each flop it holds.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set micron [$block getDbUnitsPerMicron]
set chain_list [open $build/3_2_scan_chains.txt w]
set report [open $build/reports/3_2_scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %10s  %s" chain clock flops "wire um" "first .. last"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops $order($chain)
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }
  set previous [port_net "scan_in\[$chain\]"]
  set length 0.0
  set last [list 0 {*}[center [$block findBTerm "scan_in\[$chain\]"]]]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set length [expr {$length + abs([lindex $flop 1] - [lindex $last 1]) + abs([lindex $flop 2] - [lindex $last 2])}]
    set last $flop
    puts $chain_list "$chain [$inst getName]"
  }

  # scan_out leaves its placeholder driver for the last flop of the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  set clock [expr {$chain == $scan_config_chain ? "cfg_clk" : "clk"}]
  puts $report [format "%-6d %-8s %6d %10.1f  %s .. %s" $chain $clock [llength $flops] [expr {$length / $micron}] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $chain_list

# Tie cells and buffers that drove nothing but the placeholders
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# TEST CONTROL TREES
# scan_en and test_mode are held by case analysis, so repair leaves their nets alone, while timing-driven
# placement may have buffered scan_en in long chains. Its buffers and inverters are taken out and it gets
# a tree of buffers, built by location, with at most scan_tree_fanout loads on any net. test_mode also
# drives logic through inverters of the netlist, so only its own net gets a tree if it needs one.
proc flatten_tree {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set pending [list [list $root 0]]
  set removed 0
  set cells {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        lappend cells $inst
      } elseif {$net ne $root} {
        if {$inverted} {
          error "$port reaches [$inst getName] inverted"
        }
        $iterm disconnect
        $iterm connect $root
      }
    }
  }
  foreach inst [lsort -unique $cells] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  puts "$port: $removed buffers and inverters taken out"
}

proc build_tree {port} {
  global scan_tree_fanout scan_tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_tree_buffer]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $scan_tree_fanout} {
    set groups [expr {([llength $loads] + $scan_tree_fanout - 1) / $scan_tree_fanout}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set loads [lsort -real -index 1 $loads]
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    set next {}
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -real -index 2 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set first 0} {$first < [llength $slice]} {incr first $scan_tree_fanout} {
        set group [lrange $slice $first [expr {$first + $scan_tree_fanout - 1}]]
        set name "${port}_tree_${level}_$buffers"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        set x 0
        set y 0
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $output
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        [$buffer findITerm Y] connect $output
        [$buffer findITerm A] connect $net
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
      }
    }
    set loads $next
    incr level
  }
  puts "$port: $buffers buffers in $level levels"
}
flatten_tree scan_en
build_tree scan_en
build_tree test_mode

# The trees as they stand, with those that placement built already
proc tree_figures {net depth} {
  set sinks 0
  set cells 0
  set loads 0
  set fanout 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lassign [tree_figures [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_sinks below_cells below_fanout below_depth
      incr sinks $below_sinks
      incr cells [expr {$below_cells + 1}]
      set fanout [expr {max($fanout, $below_fanout)}]
      set deepest [expr {max($deepest, $below_depth)}]
    } else {
      incr sinks
    }
  }
  list $sinks $cells [expr {max($fanout, $loads)}] $deepest
}
foreach port {scan_en test_mode} {
  lassign [tree_figures [[$block findBTerm $port] getNet] 0] sinks cells fanout depth
  puts $report [format "%-10s %6d loads, %4d buffers and inverters, %2d levels, largest fanout %d" $port $sinks $cells $depth $fanout]
}
close $report

# A revision with spare cells adds them here, once the chains are stitched without them.
if {[info exists spare_prefix]} {
  source flow/spare_cells.tcl
}

global_connect
save_stage 3_2_scan_stitch
