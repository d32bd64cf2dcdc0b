source flow/config.tcl
set top $::env(TOP)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells at the slow corner, LVT first so that it gives the flops, then the memories, whose time unit is ns.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Scan flops come from the scan swap, clock gates only from the RTL.
set_dont_use [concat $dont_use_cells {SDF* ICG*}]

# SOURCES
set options {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend options -include $dir
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend options -define $name
  }
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL keeps its cell and polarity, for the register-level checks against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Register arrays such as the in-flight table are built from flops, whatever their size.
set_memory_limit 1000000

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay, also one whose enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT)
write_netlist $build/1_synth.v
write_register_record $build/1_synth.registers.tsv

# REPORTS
report_results > $build/reports/1_synth.results.rpt
report_cell_usage > $build/reports/1_synth.cell_usage.rpt
report_checks -path_count 20 > $build/reports/1_synth.timing.rpt

set total 0
set flops 0
set macros 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_vt($vt)
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}
set cells [expr {$total - $macros}]
set report [open $build/reports/1_synth.cells.rpt w]
puts $report [format "%-24s %8d" "instances" $total]
puts $report [format "%-24s %8d" "macros" $macros]
puts $report [format "%-24s %8d" "standard cells" $cells]
puts $report [format "%-24s %8d" "flops" $flops]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $report [format "%-24s %8d %6.1f%%" "$name cells" $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
}
close $report

# SYNCHRONIZERS
# The flops of ats_sync instances stay off the scan chains. The hierarchy as written gives the instance paths.
set file [open $build/1_synth.hier.v]
set text [read $file]
close $file
set children [dict create]
set found {}
foreach line [split $text \n] {
  if {[regexp {^module\s+([^\s(;]+)} $line -> module]} {
    dict set children $module {}
  } elseif {[regexp {^\s*([^\s(#]+)\s+(?:#\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> child name]} {
    lappend found [list $module $child [string trimleft $name \\]]
  }
}
foreach item $found {
  lassign $item module child name
  if {[dict exists $children $child]} {
    dict lappend children $module [list $child $name]
  }
}
set paths {}
set pending [list [list $top ""]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item module path
  if {[string match ats_sync* $module]} {
    lappend paths $path
    continue
  }
  foreach child [dict get $children $module] {
    lassign $child type name
    lappend pending [list $type [expr {$path eq "" ? $name : "$path.$name"}]]
  }
}
if {![llength $paths]} {
  error "no ats_sync instance below $top: the reset synchronizers were not found"
}
set sync [open $build/1_synth.sync w]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach path $paths {
    if {[string first "$path." $name] == 0} {
      puts $sync $name
    }
  }
}
close $sync
puts "synchronizers: [llength $paths] instances"
