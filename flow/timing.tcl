# EXTRACTION
# The technology LEF gives the cuts no resistance; they take the platform's estimate values, as sign-off does.
proc set_via_resistance {} {
  set file [open $::platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file
}

# Extracted parasitics go to every scene by name; the kit has one set of rules for all corners. A short or
# an open still gives parasitics, so that timing is reported; the router's check counts the fault.
proc extract_for_timing {spef} {
  set_via_resistance
  extract_with_faults $::env(RCX_RULES)
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
}

# Worst slack in ps, over all scenes or in one
proc worst_slack_ps {side {scene ""}} {
  if {$scene eq ""} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
  }
  expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}
}

# Violations in a report of the router's checker
proc router_violations {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
