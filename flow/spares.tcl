# SPARE CELLS
# Groups of spare gates and flops for metal-only changes, on a regular pitch in each free area of
# the floorplan: the bands between the macro rows, the strips beside them and the centre channels
# that are not blocked. Each group is two rows: its flops in one, its gates and tie cells in the
# other. Every input is tied low through a tie cell of the group, outputs stay open, and each cell
# is fixed and kept out of repair. The flops hang on the core_clk tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
set design_reach [expr {round($::env(SPARE_DESIGN_REACH_UM) * $dbu)}]

# Cells of a group, as name and master
set logic_cells {}
set flop_cells {}
foreach {list spec} [list logic_cells $::env(SPARE_LOGIC) flop_cells $::env(SPARE_FLOPS)] {
  foreach entry $spec {
    lassign [split $entry :] master count
    for {set index 0} {$index < $count} {incr index} {
      lappend $list [list [string map {sg13g2_ {}} $master]_$index $master]
    }
  }
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set inputs 0
foreach cell [concat $logic_cells $flop_cells] {
  foreach mterm [[[ord::get_db] findMaster [lindex $cell 1]] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      incr inputs
    }
  }
}
# The kit's fanout limit of 8 binds the tie cells
set ties [expr {($inputs + 7) / 8}]
for {set index 0} {$index < $ties} {incr index} {
  lappend logic_cells [list tie_$index sg13g2_tielo]
}
proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $logic_cells], [row_width $flop_cells])}]

# FREE AREAS
# Macro rows by their lower edge, each with the gaps between its macros that no hard blockage covers
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  # A partial blockage (a maximum density below 100%) thins the cells out and stays open to spares
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc covered {x0 y0 x1 y1} {
  foreach box $::blockages {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}
set areas {}
set below [$core yMin]
foreach row_y [lsort -integer [dict keys $rows]] {
  set macros [lsort -integer -index 0 [lmap inst [dict get $rows $row_y] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set row_bottom [expr {max([$core yMin], [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]] - $halo)}]
  set row_top [expr {min([$core yMax], [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]] + $halo)}]
  if {$row_bottom - $below > 2 * $row_height} {
    lappend areas [list [$core xMin] $below [$core xMax] $row_bottom]
  }
  set left [$core xMin]
  foreach box $macros {
    set right [expr {[lindex $box 0] - $halo}]
    if {$right - $left > 20 * $site && ![covered $left $row_bottom $right $row_top]} {
      lappend areas [list $left $row_bottom $right $row_top]
    }
    set left [expr {[lindex $box 2] + $halo}]
  }
  if {[$core xMax] - $left > 20 * $site && ![covered $left $row_bottom [$core xMax] $row_top]} {
    lappend areas [list $left $row_bottom [$core xMax] $row_top]
  }
  set below $row_top
}
if {[$core yMax] - $below > 2 * $row_height} {
  lappend areas [list [$core xMin] $below [$core xMax] [$core yMax]]
}

# GROUP PITCH
# In each area the fewest columns and rows of groups whose farthest point lies within the design
# reach of a group centre: half a column pitch plus half a row pitch
set centres {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set rows_across 1} {$rows_across <= 20} {incr rows_across} {
    set left_over [expr {$design_reach - $height / (2.0 * $rows_across)}]
    if {$left_over <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2.0 * $left_over))))}]
    if {$best eq "" || $columns * $rows_across < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows_across]
    }
  }
  lassign $best columns rows_across
  for {set row 0} {$row < $rows_across} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + round(($column + 0.5) * $width / $columns)}] \
        [expr {$y0 + round(($row + 0.5) * $height / $rows_across)}] $area]
    }
  }
}

# PLACEMENT
# A group takes the two rows nearest its centre and moves a row at a time, up then down, until it
# overlaps no placed cell, macro halo or hard blockage
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set taken [concat $taken $blockages]
proc free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return NULL
}

set clock_net [[[$block findInst u_clock_root] findITerm X] getNet]
set group_index 0
set group_centres {}
set spare_names {}
set cell_area 0
foreach centre $centres {
  lassign $centre cx cy area
  lassign $area ax0 ay0 ax1 ay1
  set x [expr {[$core xMin] + (($cx - $group_width / 2 - [$core xMin]) / $site) * $site}]
  set x [expr {max($ax0, min($x, ($ax1 - $group_width - [$core xMin]) / $site * $site + [$core xMin]))}]
  set base_row [expr {($cy - $row_height - [$core yMin]) / $row_height}]
  set found 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set y [expr {[$core yMin] + ($base_row + $step) * $row_height}]
    if {$y < $ay0 || $y + 2 * $row_height > $ay1} {
      continue
    }
    if {[free $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no free place for a spare group near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])"
  }
  set group [format spare_g%03d $group_index]
  incr group_index
  lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
  lappend group_centres [list [expr {$x + $group_width / 2}] [expr {$y + $row_height}] $group]

  # Cells, row by row
  set tie_loads {}
  foreach cells [list $flop_cells $logic_cells] row_y [list $y [expr {$y + $row_height}]] {
    set orient [[row_at $row_y] getOrient]
    set cell_x $x
    foreach cell $cells {
      lassign $cell name master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      lappend spare_names ${group}_$name
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend tie_loads $iterm
        }
      }
    }
  }

  # Tie cells, eight loads each
  for {set index 0} {$index < $ties} {incr index} {
    set net [odb::dbNet_create $block ${group}_low_$index]
    [[$block findInst ${group}_tie_$index] findITerm L_LO] connect $net
    foreach iterm [lrange $tie_loads [expr {8 * $index}] [expr {8 * $index + 7}]] {
      $iterm connect $net
    }
  }
}

# REACH
# Farthest point of the free areas from its nearest group centre, on a 10 um grid
set step [expr {10 * $dbu}]
set farthest 0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  for {set px $x0} {$px <= $x1} {incr px $step} {
    for {set py $y0} {$py <= $y1} {incr py $step} {
      set nearest {}
      foreach centre $group_centres {
        set distance [expr {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
}
puts [format "spare cells: %d groups of %d cells in %d free areas, %.0f um2, farthest free point %.1f um from a group" \
  $group_index [expr {[llength $spare_names] / max(1, $group_index)}] [llength $areas] $cell_area [expr {$farthest / double($dbu)}]]
if {$farthest > $reach} {
  error "a free point lies [expr {$farthest / double($dbu)}] um from the nearest spare group, over $::env(SPARE_REACH_UM) um"
}
global_connect
set_dont_touch [get_cells spare_*]
