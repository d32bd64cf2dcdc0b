source flow/config.tcl
set top $::env(TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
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
read_sdc $::env(SDC_FILE)

# WIRES
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  write_def $::build/$name.def
  write_db $::build/$name.odb
}
