# ROUTE FIX
# A revision that sets route_fix runs this stage on its routed database, between detailed routing and fill.
# The router's check of 5_2 names the nets of each violation it left. Their wires are taken out and routed
# again by an incremental global route and a detailed route, which leave the rest of the wiring. For a
# violation that remains, the next round also takes out the nets of every pin within route_fix_reach um of it
# (twice that in the round after), for up to route_fix_rounds rounds. The timing on the extracted wires is
# then reported, and the stage stops if a violation is left or the timing fails.
set stage_input 5_2_route
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl
set block [ord::get_db_block]

# The nets named by the violations of a checker report, and the signal nets on every pin that lies within
# reach of a violation's box (reach in um): the router keeps its way to a pin as long as the pins beside it
# keep theirs.
proc violation_nets {report reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set grow [expr {$reach * $micron}]
      lappend boxes [list [expr {$x0 * $micron - $grow}] [expr {$y0 * $micron - $grow}] \
        [expr {$x1 * $micron + $grow}] [expr {$y1 * $micron + $grow}]]
    }
  }
  close $file
  if {$reach > 0} {
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
          set pin [$iterm getBBox]
          if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
          lappend nets [$net getName]
        }
      }
    }
  }
  lsort -unique $nets
}

set report $build/reports/5_3_route_fix.drc.rpt
file copy -force $build/reports/5_2_route.drc.rpt $report
set before [router_violations $report]
puts "route fix: $before violations left by detailed routing"
for {set round 1} {$round <= $route_fix_rounds && [router_violations $report]} {incr round} {
  # The first round takes the violations' own nets, later rounds the nets of the pins around them as well
  set names [violation_nets $report [expr {($round - 1) * $route_fix_reach}]]
  if {![llength $names]} {
    error "route fix: [router_violations $report] violations name no net"
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route fix: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "route fix: $name is a supply net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_details M2 M7 $route_time_limit $report
  router_check $report
  puts "route fix, round $round: nets [join $names { }] routed again, [router_violations $report] violations left"
}
set after [router_violations $report]

# TIMING ON EXTRACTED WIRES
extract_for_timing $build/5_3_route_fix.spef
read_constraints
set setup [worst_slack_ps max]
set hold [worst_slack_ps min]
puts [format "after the route fix: setup %.1f ps, hold %.1f ps, %d router violations (%d before)" \
  $setup $hold $after $before]
if {$after} {
  error "route fix: $after router violations left after $route_fix_rounds rounds"
}
if {$setup < 0 || $hold < 0} {
  error [format "route fix: timing fails after the fix (setup %.1f ps, hold %.1f ps)" $setup $hold]
}
check_test_controls
check_placement -verbose
save_stage 5_3_route_fix
