# The late ECO's final database is read from BUILD_DIR; every result goes to ECO2_DIR.
set stage_input 6_final
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
set build $::env(ECO2_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "eco2: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# FILL
# The new cells need free sites; the finish fills the rows again.
remove_fillers
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# EDITS
# The patch names every new net and cell, the registers' connections, and the gates that the change leaves
# without loads. Nets whose pins change lose their wires and are routed anew.
set touched [dict create]
set new_cells {}
set new_flops {}
set siblings [dict create]
set removed 0
set file [open $::env(ECO2_EDITS)]
foreach line [split [string trim [read $file]] \n] {
  set words [lassign $line kind]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $words 0]
    }
    cell - flop {
      lassign $words name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "eco2: cannot make $name ($master)"
      }
      lappend new_cells $inst
      if {$kind eq "flop"} {
        lappend new_flops $inst
      }
    }
    connect - reconnect {
      lassign $words name pin net_name
      set iterm [[find_object Inst $name] findITerm $pin]
      if {$kind eq "reconnect"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect [find_object Net $net_name]
      dict set touched $net_name 1
    }
    siblings {
      dict set siblings [lindex $words 0] [lrange $words 1 end]
    }
    remove {
      set inst [find_object Inst [lindex $words 0]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco2: unknown edit $kind"
    }
  }
}
close $file
puts "eco2: [llength $new_cells] cells and registers added, $removed removed"

# PLACEMENT
# Each new cell goes to the mean place of the placed cells that it connects to, in a few passes for the cells
# that only meet other new cells. Legalization then moves the new cells alone.
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "eco2: [expr {[llength $new_cells] - [dict size $placed]}] new cells meet no placed cell"
}

# CLOCK LEAVES
# A new register takes the leaf of its own clock whose nearest register is closest to it. Among leaves within
# 5 um of the closest, the least loaded is taken, and no leaf may pass the largest load that the tree builder
# gave any leaf of the block. A register placed more than 30 um from every sink of its leaf, as one behind a
# clock gate whose other registers lie elsewhere can be, moves next to the nearest sink: the frozen tree gets no
# new buffer, so only a short wire keeps the leaf's slew within its limit. The scan chains are joined after this.
set most 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks > $most} { set most $sinks }
}
set leaf_report {}
foreach flop $new_flops {
  set candidates [dict create]
  foreach name [dict get $siblings [$flop getName]] {
    set net [[[find_object Inst $name] findITerm CLK] getNet]
    dict set candidates [$net getName] $net
  }
  set here [center $flop]
  set ranked {}
  dict for {name net} $candidates {
    set nearest ""
    set nearest_sink ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set gap [distance $here [center [$iterm getInst]]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set nearest_sink [$iterm getInst]
      }
    }
    if {$sinks < $most} {
      lappend ranked [list $nearest $sinks $net $nearest_sink]
    }
  }
  if {![llength $ranked]} {
    error "eco2: every leaf of [$flop getName]'s clock holds the largest load, $most"
  }
  set ranked [lsort -integer -index 0 $ranked]
  set limit [expr {[lindex $ranked 0 0] + 5 * $micron}]
  set chosen [lindex [lsort -integer -index 1 [lmap item $ranked {
    if {[lindex $item 0] > $limit} continue
    set item
  }]] 0]
  lassign $chosen gap sinks net sink
  [$flop findITerm CLK] connect $net
  set moved ""
  if {$gap > 30 * $micron} {
    set box [$sink getBBox]
    $flop setLocation [$box xMin] [$box yMin]
    set moved [format ", moved %.1f um to %s" [expr {double($gap) / $micron}] [$sink getName]]
  }
  lappend leaf_report [format "%s  leaf %s  load %d -> %d (largest %d)  nearest sink %.1f um%s" [$flop getName] \
    [$net getName] $sinks [expr {$sinks + 1}] $most [expr {double($gap) / $micron}] $moved]
}

# SCAN CHAINS
# The chains as they stand, traced from each scan_in through the buffers and inverters on the links.
proc chain_link {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $net]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] scan links after net [$net getName]"
  }
  return [lindex $found 0]
}

set chains [dict create]
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[find_object BTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [chain_link $net] kind object
    if {$kind eq "port"} break
    lappend flops $object
    dict set chain_of [$object getName] $chain
    set net [[$object findITerm QN] getNet]
  }
  dict set chains $chain $flops
}

# Each new register joins the chain of the nearest clk register, ahead of that register's successor, so
# that a run of new registers stays together. It takes the scan enable of the register before it.
set stitched {}
foreach flop $new_flops {
  set here [center $flop]
  set best ""
  dict for {chain flops} $chains {
    if {$chain == $scan_config_chain} continue
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set gap [distance $here [center [lindex $flops $index]]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $index]
      }
    }
  }
  lassign $best gap chain index
  set flops [dict get $chains $chain]
  set before [lindex $flops $index]
  set after [lindex $flops $index+1]
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  dict set touched [$link getName] 1
  dict set touched [[$flop findITerm QN] getNet] 1
  dict set chains $chain [linsert $flops $index+1 $flop]
  lappend stitched [format "%s  chain %d after %s, %.1f um" [$flop getName] $chain [$before getName] \
    [expr {double($gap) / $micron}]]
}

# LEGALIZATION
# Only the new cells move; the rest stay locked until the finish releases them.
set locked [open $build/eco2_1_patch.locked w]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    puts $locked [$inst getName]
  }
}
close $locked
detailed_placement
check_placement -verbose

# NETS ROUTED ANEW
# Every net whose pins changed loses its wires; a net left without pins goes.
set rerouted 0
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } else {
    incr rerouted
  }
}
global_route -end_incremental -verbose -congestion_report_file $build/reports/eco2_1_congestion.rpt
puts "eco2: $rerouted nets routed anew, $dropped nets without pins removed"

# REPORT AND CHAIN LIST
set report [open $build/reports/eco2_1_patch.rpt w]
puts $report "added    [llength $new_cells] ([llength $new_flops] registers)"
puts $report "removed  $removed"
puts $report "rerouted $rerouted"
puts $report "\nclock leaves of the new registers"
foreach line $leaf_report { puts $report "  $line" }
puts $report "\nscan chains of the new registers"
foreach line $stitched { puts $report "  $line" }
puts $report "\nnew cells"
foreach inst $new_cells {
  lassign [center $inst] x y
  puts $report [format "  %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $report
set list [open $build/3_2_scan_chains.txt w]
dict for {chain flops} $chains {
  foreach inst $flops {
    puts $list "$chain [$inst getName]"
  }
}
close $list
set list [open $build/eco2_1_patch.changed w]
foreach inst $new_cells {
  puts $list "cell [$inst getName]"
}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $list "net $name"
  }
}
close $list
foreach line [concat $leaf_report $stitched] { puts "eco2: $line" }
save_stage eco2_1_patch
