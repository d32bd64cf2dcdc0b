set stage_input 6_final
set clock_tree_built 1
source flow/setup.tcl
read_spef $build/6_final.spef
read_constraints
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# HOLD BUFFER CHAINS
# A chain starts at a hold buffer that no hold buffer drives. It is classed by the pins that it ends on.
proc is_hold {inst} {
  string match hold* [$inst getName]
}
set buffers {}
set area 0.0
set classes [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lappend buffers [$inst getName]
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  set frontier [list $inst]
  set count 0
  set ends {}
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr count
      set net [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name [[$load getMaster] getName]
        if {[is_hold $load]} {
          lappend next $load
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          lappend ends "scan input"
        } elseif {[[$load getMaster] isBlock]} {
          lappend ends memory
        } elseif {[regexp {^(SDF|DFF)} $name]} {
          lappend ends "register data"
        } else {
          lappend ends logic
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend ends port
      }
    }
    set frontier $next
  }
  set kind [join [lsort -unique $ends] " and "]
  dict set classes $kind chains [expr {[dict exists $classes $kind chains] ? [dict get $classes $kind chains] + 1 : 1}]
  dict set classes $kind buffers [expr {[dict exists $classes $kind buffers] ? [dict get $classes $kind buffers] + $count : $count}]
}

# POWER
# At the corner of the libraries read, with the timer's default activity, since no bench activity is read here
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set hold 0.0
foreach name $buffers {
  set hold [expr {$hold + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
}

set report $build/reports/6_final.hold.rpt
set file [open $report w]
puts $file "Hold buffers of the final layout (instances named hold*), on extracted wires, with the libraries of LIB_FILES."
puts $file [format "hold buffers %d, cell area %.1f um2" [llength $buffers] $area]
puts $file [format "power %.3f mW of the design's %.3f mW (default activity)" [expr {$hold * 1e3}] [expr {$total * 1e3}]]
dict for {kind counts} $classes {
  puts $file [format "chains ending at %-32s %6d chains %6d buffers" $kind [dict get $counts chains] [dict get $counts buffers]]
}
close $file
