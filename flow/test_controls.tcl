# The nets behind a port through buffers and inverters, each with its inversion, and the cells between
proc control_tree {port} {
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend cells $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  list $nets $cells
}

# Every given pin of the given cells is still reached from the port, uninverted, through buffers and
# inverters alone.
proc check_control {port cells pin} {
  lassign [control_tree $port] nets buffers
  set reached 0
  foreach item $nets {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[string match $cells [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
        if {$inverted} {
          error "$port reaches [[$iterm getInst] getName]/$pin inverted"
        }
        incr reached
      }
    }
  }
  # Spare cells (a revision's spare_prefix) have every input tied and are on no control.
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::spare_prefix] && [string match ${::spare_prefix}* [$inst getName]]} continue
    if {[string match $cells [[$inst getMaster] getName]]} { incr total }
  }
  if {$reached != $total} {
    error "$port reaches $pin of $reached of $total cells $cells"
  }
  puts "$port reaches $pin of all $total cells $cells, through [llength $buffers] buffers and inverters"
}

# The clock gates' test enables hang on test_mode, the scan flops' enables on scan_en.
proc check_test_controls {} {
  check_control test_mode ICG* SE
  check_control scan_en SDF* SE
}

# The timer propagates no slew through a net that case analysis holds constant, while sign-off checks the
# limits there too. The test controls' trees are repaired with their case analysis lifted in both modes,
# and read_constraints puts it back.
proc lift_test_case_analysis {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Every signal port but those skipped has a repeater of its own: an input drives buffers or inverters
# alone, an output is driven by one.
proc check_port_buffers {{skip {}}} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set repeater [regexp {^(BUF|INV|CKINV)} $master]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$repeater} {
        lappend bare [$bterm getName]
        break
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$repeater} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    error "ports without a repeater of their own: [lrange $bare 0 9][expr {[llength $bare] > 10 ? " and more" : ""}]"
  }
  puts "every signal port has a repeater of its own"
}
