# Hold repair as the router takes it, sourced by flow/cts_repair.tcl and flow/global_route.tcl.

# By default laypnr also pads ends that meet the hold margin narrowly. With hold_missed_only set (the 1.25 GHz
# grade), it pads only the ends under the margin (-hold_missed_only): in the base revision the padding put
# 16,078 buffers into the layout, 12,721 of them on 10,926 scan connections, most of which met hold.
proc repair_hold {setup_margin hold_margin} {
  set options {}
  if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    lappend options -hold_missed_only
  }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$options
}
