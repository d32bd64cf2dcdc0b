# SCAN ORDER BY CLOCK LEAF
# Sourced by the clock tree stage once the tree is built, when a revision's settings set scan_leaf_order.
# The chains are stitched by location before the tree exists, so most links join flops of different
# leaves, whose skew at FF makes them miss the hold margin: in the low-power revision 10,265 of 17,530 such
# links were padded (11,616 hold buffers), and 17 of 6,375 links within one leaf (33 buffers). Each chain
# keeps its flops, its first and its last flop; the flops between are put in order leaf by leaf, so that
# a chain crosses from one leaf to another only once for each leaf it holds. A leaf is the net on a flop's
# clock pin. The chain starts in its first flop's leaf; from there it takes the flops of the current leaf
# nearest first, then moves to the leaf with the flop nearest the last one taken, and keeps the last
# flop's leaf for the end. Buffers that repair had put on the old links and that drive nothing afterwards
# are removed.
set block [ord::get_db_block]

proc leaf_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# The flop of a list nearest a point, by Manhattan distance, ties to the earlier in the list
proc leaf_nearest {point flops} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [leaf_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc leaf_order {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaves [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set order [list $first]
  set point [leaf_center $first]
  set current [leaf_of $first]
  set final [leaf_of $last]
  while {[dict size $leaves]} {
    if {![dict exists $leaves $current]} {
      # The leaf with the flop nearest the last one taken, the last flop's leaf only when none other is left
      set candidates {}
      dict for {leaf members} $leaves {
        if {$leaf ne $final || [dict size $leaves] == 1} {
          lappend candidates {*}$members
        }
      }
      set current [leaf_of [leaf_nearest $point $candidates]]
    }
    set members [dict get $leaves $current]
    dict unset leaves $current
    while {[llength $members]} {
      set next [leaf_nearest $point $members]
      set members [lsearch -all -inline -not -exact $members $next]
      lappend order $next
      set point [leaf_center $next]
    }
  }
  lappend order $last
  return $order
}

proc leaf_links {flops} {
  set same 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[leaf_of $a] eq [leaf_of $b]} { incr same }
  }
  return $same
}

# Buffers and inverters that drive nothing, from a net upwards
proc leaf_sweep {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [$driver isDoNotTouch] \
        || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set file [open $build/3_2_scan_chains.txt]
set leaf_stitched [dict create]
foreach line [split [string trim [read $file]] \n] {
  regexp {^(\d+) (.*)$} $line -> chain name
  dict lappend leaf_stitched $chain $name
}
close $file

set chain_list [open $build/4_1_scan_chains.txt w]
set report [open $build/reports/4_1_scan_leaf_order.rpt w]
puts $report [format "%-6s %6s %8s %14s %14s" chain flops leaves "links in leaf" "before"]
set total_before 0
set total_after 0
set total_links 0
set removed 0
dict for {chain names} $leaf_stitched {
  set flops [lmap name $names {$block findInst $name}]
  set before [leaf_links $flops]
  set order [leaf_order $flops]
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set si [$flop findITerm SI]
    set old [$si getNet]
    set new [[$previous findITerm QN] getNet]
    if {$old eq $new} continue
    $si disconnect
    $si connect $new
    incr removed [leaf_sweep $old]
  }
  foreach flop $order {
    puts $chain_list "$chain [$flop getName]"
  }
  set after [leaf_links $order]
  set leaves [llength [lsort -unique [lmap flop $order {leaf_of $flop}]]]
  puts $report [format "%-6d %6d %8d %14d %14d" $chain [llength $order] $leaves $after $before]
  incr total_before $before
  incr total_after $after
  incr total_links [expr {[llength $order] - 1}]
}
puts $report [format "all    links %d, within a leaf %d (%d before); %d buffers of old links removed" \
  $total_links $total_after $total_before $removed]
close $report
close $chain_list
puts [format "scan order by clock leaf: %d of %d links within a leaf (%d before), %d buffers removed" \
  $total_after $total_links $total_before $removed]

# The chains as stitched now, traced from scan_in to scan_out
set scan_chain_list $build/4_1_scan_chains.txt
set scan_chain_report $build/reports/4_1_scan_chains.rpt
source flow/scan_check.tcl
