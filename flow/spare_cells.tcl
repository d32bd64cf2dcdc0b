# SPARE CELLS
# Sourced by the scan stitch stage, after global placement and the chains, when a revision's settings name
# spare_prefix. Groups of spare cells are spread on a square grid over the placeable rows of the band and
# the west strip, outside the macros' halos and the channels' soft blockages. Each group is the cells of
# spare_group_cells side by side in one row, named <prefix>g<NNN>_<k>_<cell>, with every input on the
# group's tie cell (<prefix>g<NNN>_tie, driving net <prefix>g<NNN>_tie_low: a net may not share an instance's
# name in a Verilog module) and every output open. All but the flop are dont_touch, so that repair, resizing and
# buffer removal leave them; the flop stays free, since a dont_touch flop stops the tree builder, and is on
# no chain, since the chains are stitched before it exists. Detailed placement then legalizes them with the
# rest. The pitch is searched so that the grid gives spare_groups groups, or the nearest count it can.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc spare_um {value} { expr {double($value) / $::micron} }

# Placeable row pieces: each row less the macros' halos and the soft blockages
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend zones [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A row piece is [x0 x1 y0 y1 row]; a zone that crosses the row cuts it.
set pieces {}
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$zy1 <= $y0 || $zy0 >= $y1} continue
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$zx1 <= $sx0 || $zx0 >= $sx1} {
        lappend next $span
        continue
      }
      if {$zx0 > $sx0} { lappend next [list $sx0 $zx0] }
      if {$zx1 < $sx1} { lappend next [list $zx1 $sx1] }
    }
    set spans $next
  }
  foreach span $spans {
    lassign $span sx0 sx1
    lappend pieces [list $sx0 $sx1 $y0 $y1 $row]
    set placeable [expr {$placeable + double($sx1 - $sx0) * ($y1 - $y0)}]
  }
}

# The group's width, from its masters
set group_masters {}
set group_width 0
foreach cell [concat $spare_group_cells [list $spare_tie_cell]] {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cells: no master $cell"
  }
  lappend group_masters $master
  incr group_width [$master getWidth]
}

# Grid points: the centre of each pitch-square of the core whose row piece holds the whole group there.
set core [$block getCoreArea]
proc spare_points {pitch} {
  global core pieces group_width
  set points {}
  set columns [expr {int(floor(([$core xMax] - [$core xMin]) / $pitch))}]
  set rows [expr {int(floor(([$core yMax] - [$core yMin]) / $pitch))}]
  set x_origin [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - $columns * $pitch) / 2.0}]
  set y_origin [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - $rows * $pitch) / 2.0}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$y_origin + ($j + 0.5) * $pitch}]
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x_origin + ($i + 0.5) * $pitch}]
      foreach piece $pieces {
        lassign $piece x0 x1 y0 y1 row
        if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1} continue
        if {$x1 - $x0 < $group_width} break
        lappend points [list $x $y $piece]
        break
      }
    }
  }
  return $points
}

set ideal [expr {sqrt($placeable / $spare_groups)}]
set chosen ""
set best ""
for {set step 0} {$step <= 400} {incr step} {
  # Pitches from the ideal outwards, alternately below and above it, in steps of 0.05%; the first whose grid
  # comes nearest spare_groups is kept, since a whole column or row of the grid comes or goes at once.
  set factor [expr {1.0 + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.0005}]
  set pitch [expr {$ideal * $factor}]
  set candidate [spare_points $pitch]
  set miss [expr {abs([llength $candidate] - $spare_groups)}]
  if {$best eq "" || $miss < $best} {
    set best $miss
    set chosen $pitch
    set points $candidate
  }
  if {$miss == 0} break
}
if {$best > 0.1 * $spare_groups} {
  error "spare cells: no grid pitch within 10% of [format %.2f [spare_um $ideal]] um gives $spare_groups groups\
    within 10%"
}

# Each group starts at its grid point on the site grid, moved west as far as its row piece needs.
set index 0
foreach point $points {
  lassign $point x y piece
  lassign $piece x0 x1 y0 y1 row
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set start [expr {$origin + int(round(($x - $group_width / 2.0 - $origin) / double($site))) * $site}]
  set start [expr {max($start, $origin + int(ceil(double($x0 - $origin) / $site)) * $site)}]
  set start [expr {min($start, $origin + int(floor(double($x1 - $group_width - $origin) / $site)) * $site)}]
  set group [format "%sg%03d" $spare_prefix $index]
  set tie_master [lindex $group_masters end]
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_low]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$tie findITerm [$mterm getName]] connect $tie_net
    }
  }
  set x $start
  set k 0
  foreach master [lrange $group_masters 0 end-1] {
    set cell [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]
    set inst [odb::dbInst_create $block $master ${group}_${k}_$cell]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
    incr k
  }
  $tie setOrient [$row getOrient]
  $tie setLocation $x $y0
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr index
}
puts [format "spare cells: %d groups of %d cells and a tie cell, %.3f um2 each, on a %.2f um grid over %.0f um2 of rows" \
  $index [llength $spare_group_cells] [expr {[spare_um $group_width] * [spare_um [[lindex $group_masters 0] getHeight]]}] \
  [spare_um $chosen] [expr {$placeable / $micron / $micron}]]
