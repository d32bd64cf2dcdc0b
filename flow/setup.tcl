source flow/config.tcl
source tools/layout.tcl
set top $::env(TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# From the clock tree on, a stage sets both_corners and times the slow corner for setup and hold and the
# fast one for hold. The memories have one view, which both corners read. A stage that sets corner to FF
# reads the fast corner alone.
if {[info exists both_corners] && $both_corners} {
  define_corners SS FF
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
  }
} elseif {[info exists corner] && $corner eq "FF"} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# DESIGN
# A stage reads the database of the stage before it, or the netlist if it is the first.
if {[info exists stage_input]} {
  read_db $build/$stage_input.odb
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_verilog $build/1_synth.v
  link_design $top
}

# CONSTRAINTS
# With both corners the shift mode is timed too, in scenes of its own. Once the tree is built the
# constraints are read again after the wires are estimated, so that the port budgets count from the
# mean arrival of the clock at the registers.
proc read_constraints {} {
  if {[info exists ::both_corners] && $::both_corners} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    if {![llength [get_scenes -modes shift]]} {
      define_scene shift_SS -mode shift -liberty $::env(LIB_FILES)
      define_scene shift_FF -mode shift -liberty $::env(FAST_LIB_FILES)
    }
    set_mode func
  } else {
    read_sdc $::env(SDC_FILE)
  }
}
read_constraints

# PORT HOLD MARGINS
# A grade's hold_port_margins names, for a clock, input ports and a margin in ps: the repair stages give those
# inputs a minimum delay that much earlier than the constraints do, in the functional mode. Reports read the
# constraints as they stand.
proc tighten_port_holds {} {
  if {![info exists ::hold_port_margins]} return
  if {[info exists ::both_corners] && $::both_corners} {
    set_mode func
  }
  foreach {clock ports margin} $::hold_port_margins {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $ports]
    puts "hold margin of $margin ps on [llength [get_ports $ports]] inputs of $clock"
  }
}

# WIRES
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists both_corners] && $both_corners} {
  set_dont_use $clock_gate_dont_use
}
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_wire_rc -clock -layer $clock_wire_layer
}

proc save_stage {name} {
  write_def $::build/$name.def
  write_db $::build/$name.odb
}
