# Each chain is traced from its scan_in to its scan_out, through the buffers and inverters that repair
# added, and must hold the flops of the stitch in their order.
proc next_link {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
# The stitch's list and the report default to the placement's; a stage that stitches again names its own.
if {![info exists scan_chain_list]} { set scan_chain_list $build/3_2_scan_chains.txt }
if {![info exists scan_chain_report]} { set scan_chain_report $build/reports/3_4_scan_chains.rpt }
set file [open $scan_chain_list]
foreach line [split [string trim [read $file]] \n] {
  regexp {^(\d+) (.*)$} $line -> chain name
  dict lappend stitched $chain $name
}
close $file
set report [open $scan_chain_report w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while {1} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      error "scan chain $chain: [llength $links] links after [llength $flops] flops, at net [$net getName]"
    }
    lassign [lindex $links 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at $object"
      }
      break
    }
    lappend flops [$object getName]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$flops ne [dict get $stitched $chain]} {
    error "scan chain $chain holds [llength $flops] flops, not the [llength [dict get $stitched $chain]] of the stitch in their order"
  }
  puts $report [format "chain %2d  %4d flops  %s" $chain [llength $flops] \
    [expr {$inversions % 2 ? "scan_out inverts scan_in" : "scan_out follows scan_in"}]]
}
close $report
