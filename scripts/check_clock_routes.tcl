# Design in memory at global route, else CHECK_ODB
set clock_check_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$clock_check_alone} {
  read_liberty $::env(STDCELL_LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
  read_db $::env(CHECK_ODB)
  set clock_check_source $::env(CHECK_ODB)
} else {
  set clock_check_source "the design in memory"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A detour is the route length less the pins' rectilinear spanning tree. 400 um costs a leaf about
# 0.12 ns at slow, which the tree builder never saw.
set detour_limit 400.0

proc clock_check_fail {message} {
  puts "clock routes: FAIL $message"
  if {$::clock_check_alone} {
    exit 1
  }
  error "clock routes: FAIL $message"
}

# Detailed routes: each wire segment's long side less its width
proc wire_length {wire} {
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $length
}

# Global routes: each step between neighbouring gcells that a guide covers along its long side,
# once a layer, at the distance between the two gcell centres
proc guide_length {guides grid_x grid_y} {
  set steps [dict create]
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box dx] >= [$box dy]} {
      lassign [list x $grid_x [$box xMin] [$box xMax] [$box yMin]] direction lines low high across
    } else {
      lassign [list y $grid_y [$box yMin] [$box yMax] [$box xMin]] direction lines low high across
    }
    set first [lsearch -sorted -integer -bisect $lines $low]
    set last [lsearch -sorted -integer -bisect $lines [expr {$high - 1}]]
    for {set index $first} {$index < $last} {incr index} {
      dict set steps "[[$guide getLayer] getName] $direction $across $index" \
        [expr {([lindex $lines [expr {$index + 2}]] - [lindex $lines $index]) / 2}]
    }
  }
  return [tcl::mathop::+ 0 {*}[dict values $steps]]
}

# Special wiring, which the trunk keeps until the final stage
proc special_length {net} {
  set length 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        incr length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
      }
    }
  }
  return $length
}

# Prim's rectilinear spanning tree, which no good route of the pins exceeds
proc spanning_tree {xs ys} {
  set count [llength $xs]
  set inside [lrepeat $count 0]
  set distance [lrepeat $count inf]
  lset distance 0 0
  set total 0
  for {set round 0} {$round < $count} {incr round} {
    set nearest -1
    for {set pin 0} {$pin < $count} {incr pin} {
      if {![lindex $inside $pin] && ($nearest < 0 || [lindex $distance $pin] < [lindex $distance $nearest])} {
        set nearest $pin
      }
    }
    lset inside $nearest 1
    set total [expr {$total + [lindex $distance $nearest]}]
    set x [lindex $xs $nearest]
    set y [lindex $ys $nearest]
    for {set pin 0} {$pin < $count} {incr pin} {
      set step [expr {abs([lindex $xs $pin] - $x) + abs([lindex $ys $pin] - $y)}]
      if {![lindex $inside $pin] && $step < [lindex $distance $pin]} {
        lset distance $pin $step
      }
    }
  }
  return $total
}

# CLOCK NETWORK
# From the pad's p2c net through every cell that passes the clock on (buffers, inverters, clock
# gates, multiplexers) to the clock pins of registers and macros. Cells without an output net
# (dummy loads, diodes) and data pins end the walk.
set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  clock_check_fail "no u_pad_core_clk in $clock_check_source"
}
set trunk [[$pad findITerm p2c] getNet]
set clock_nets [list $trunk]
set visited [dict create [$trunk getName] 1]
set kinds [dict create]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
      dict incr kinds "pins of cells without Liberty"
      continue
    }
    set pin [lindex [get_lib_pins -quiet [get_full_name $cell]/[[$iterm getMTerm] getName]] 0]
    set sequential 0
    foreach cell_pin [get_lib_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $cell_pin is_register_clock]} {
        set sequential 1
      }
    }
    if {$sequential && [get_property $pin is_clock]} {
      dict incr kinds "register and macro clock pins"
      continue
    }
    if {$sequential || ![$master isCoreAutoPlaceable]} {
      dict incr kinds "data pins"
      continue
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    if {[llength $outputs] == 0} {
      dict incr kinds "cells without output net"
      continue
    }
    if {[get_property $cell is_buffer]} {
      dict incr kinds buffers
    } elseif {[get_property $cell is_inverter]} {
      dict incr kinds inverters
    } elseif {[get_property $pin is_clock]} {
      dict incr kinds "clock gates"
    } else {
      dict incr kinds "other cells"
    }
    foreach net $outputs {
      if {![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        lappend clock_nets $net
      }
    }
  }
}
if {[llength $clock_nets] < 2} {
  clock_check_fail "no clock tree below [$trunk getName] in $clock_check_source"
}

# ROUTES
# A database before global routing has no gcell grid and no guides
set gcell_grid [$block getGCellGrid]
set grid_x {}
set grid_y {}
if {$gcell_grid ne "NULL"} {
  set die [$block getDieArea]
  set grid_x [concat [lsort -integer [$gcell_grid getGridX]] [$die xMax]]
  set grid_y [concat [lsort -integer [$gcell_grid getGridY]] [$die yMax]]
}
set rows {}
set unrouted {}
set sources [dict create wires 0 guides 0 "special wires" 0]
foreach net $clock_nets {
  set pins [$net getITerms]
  if {[llength $pins] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set source wires
    set length [wire_length [$net getWire]]
  } elseif {[llength [$net getGuides]]} {
    set source guides
    set length [guide_length [$net getGuides] $grid_x $grid_y]
  } elseif {[llength [$net getSWires]]} {
    set source "special wires"
    set length [special_length $net]
  } else {
    lappend unrouted [$net getName]
    continue
  }
  dict incr sources $source

  set xs {}
  set ys {}
  set driver none
  set fanout 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      incr fanout
    }
  }
  set tree [expr {[spanning_tree $xs $ys] / double($dbu)}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set length [expr {$length / double($dbu)}]
  lappend rows [list [expr {$length - $tree}] [$net getName] $driver $fanout $length $hpwl $tree]
}

# TEN LONGEST DETOURS
puts [format "clock routes: %d core_clk nets in %s, %d on wires, %d on guides, %d on special wires" \
  [llength $clock_nets] $clock_check_source [dict get $sources wires] [dict get $sources guides] \
  [dict get $sources "special wires"]]
puts "  walked through [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
puts [format "  %-44s %-36s %6s %9s %9s %9s %6s %9s" net driver fanout "route um" "HPWL um" "tree um" ratio \
  "detour um"]
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 9] {
  lassign $row detour name driver fanout length hpwl tree
  if {$hpwl > 0} {
    set ratio [format %.2f [expr {$length / $hpwl}]]
  } else {
    set ratio -
  }
  puts [format "  %-44s %-36s %6d %9.1f %9.1f %9.1f %6s %9.1f" $name $driver $fanout $length $hpwl $tree \
    $ratio $detour]
}

set failures {}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets without wires or guides ([join [lrange $unrouted 0 4] {, }])"
}
set over 0
foreach row $rows {
  if {[lindex $row 0] > $detour_limit} {
    incr over
  }
}
if {$over} {
  lappend failures [format "%d nets with a detour over %.0f um" $over $detour_limit]
}
if {[llength $rows] == 0} {
  lappend failures "no net measured"
}
set worst [expr {[llength $rows] ? [format "worst detour %.1f um" [lindex $rows 0 0]] : "no detour"}]
if {[llength $failures]} {
  clock_check_fail "[join $failures {; }]; $worst, bound [format %.0f $detour_limit] um"
}
puts [format "clock routes: PASS %s among %d nets, bound %.0f um" $worst [llength $rows] $detour_limit]
