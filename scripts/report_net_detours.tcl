set start [clock milliseconds]
set stage $::env(DETOUR_STAGE)
set output $::env(DETOUR_OUTPUT)
set stage_corners slow
set clock_tree_built [expr {![string match 3_* $stage]}]
source flow/common.tcl
load_checkpoint $stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

# Global routes: each step between neighbouring gcells that a guide covers along its long side, at
# the distance between the two gcell centres. A step counts once for each layer, so overlapping
# guides add nothing, and a guide of one gcell (a via or a pin access) counts nothing.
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

# Prim's rectilinear spanning tree of the pins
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

# MIDDLE MACRO ROW
set macro_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    dict lappend macro_rows [lindex [$inst getLocation] 1] $inst
  }
}
if {[dict size $macro_rows] != 3} {
  error "$stage: expected three macro rows, found [dict size $macro_rows]"
}
set middle_box [[lindex [dict get $macro_rows [lindex [lsort -integer [dict keys $macro_rows]] 1]] 0] getBBox]

# ROUTES
# Guides at global route, wires once the nets are routed. Every signal net with two or more pins,
# clock nets included, must carry them, or the parasitics below would leave it at its pin loads.
if {$stage eq "5_1_grt"} {
  set source guides
  set gcell_grid [$block getGCellGrid]
  if {$gcell_grid eq "NULL"} {
    error "$stage: no gcell grid in the database"
  }
  set die [$block getDieArea]
  set grid_x [concat [lsort -integer [$gcell_grid getGridX]] [$die xMax]]
  set grid_y [concat [lsort -integer [$gcell_grid getGridY]] [$die yMax]]
} else {
  set source wires
}
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set rows {}
set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] < 2} {
    continue
  }
  if {$source eq "guides" && [llength [$net getGuides]]} {
    set length [guide_length [$net getGuides] $grid_x $grid_y]
  } elseif {$source eq "wires" && [$net getWire] ne "NULL"} {
    set length [wire_length [$net getWire]]
  } else {
    lappend bare [$net getName]
    continue
  }
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }

  set xs {}
  set ys {}
  set driver none
  set fanout 0
  foreach iterm $iterms {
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
  foreach bterm $bterms {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    } else {
      incr fanout
    }
  }
  set tree [expr {[spanning_tree $xs $ys] / double($dbu)}]
  set length [expr {$length / double($dbu)}]

  # Pins both north and south of the middle row: the net must cross it
  set ys [lsort -integer $ys]
  set crosses [expr {[lindex $ys 0] < [$middle_box yMin] && [lindex $ys end] > [$middle_box yMax]}]
  lappend rows [list [expr {$length - $tree}] [$net getName] $driver $fanout $length $tree $crosses]
}
if {[llength $bare]} {
  error "$stage: [llength $bare] signal nets without $source, as [join [lrange $bare 0 4] {, }]"
}
if {[llength $rows] < 10} {
  error "$stage: [llength $rows] signal nets measured, fewer than ten"
}
set rows [lrange [lsort -real -decreasing -index 0 $rows] 0 9]

# PARASITICS
# As in the stage timing report: the global router's estimates at global route, and on routed
# nets the kit's extraction rules with the sign-off's wire capacitance scale of 1.12 at slow
if {$source eq "guides"} {
  set parasitics "global route estimates"
  estimate_parasitics -global_routing
} else {
  set parasitics "extraction, capacitance x 1.12"
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  set spef [file rootname $output].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# SETUP THROUGH EACH NET
# A net held constant by a tie cell or by case analysis has no path. A net whose clocked paths case
# analysis or a false path cuts, as at the scan chain ends in func, has unconstrained paths alone and
# is listed with one of them. Any other net fails the report, one whose only path starts without a
# clock among them.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set window 0.5
set table {}
set path_lines {}
set near 0
set crossing 0
set rank 0
foreach row $rows {
  lassign $row detour name driver fanout length tree crosses
  incr rank
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    error "$stage: net $name not found by the timer"
  }
  set paths [find_timing_paths -path_delay max -through $net -group_path_count 1 -sort_by_slack]
  set mark ""
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [format %.3f [get_property $path slack]]
    if {$slack <= $worst_setup + $window} {
      set mark *
      incr near
    }
    set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  } else {
    set constant ""
    foreach pin [sta::net_driver_pins $net] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set constant [sta::pin_sim_logic_value $pin]
      }
    }
    if {$constant ne ""} {
      set slack "constant $constant"
      set route "held at $constant"
    } else {
      set paths [find_timing_paths -path_delay max -through $net -unconstrained -group_path_count 1]
      if {![llength $paths]} {
        error "$stage: no setup path through $name"
      }
      set path [lindex $paths 0]
      if {[get_property $path startpoint_clock] eq "NULL"} {
        error "$stage: no setup path through $name, and its unconstrained path starts at\
          [get_full_name [get_property $path startpoint]] without a clock"
      }
      set slack unconstrained
      set route "unconstrained: [get_full_name [get_property $path startpoint]] ->\
        [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$crosses} {
    incr crossing
  }
  if {$tree > 0} {
    set ratio [format %.2f [expr {$length / $tree}]]
  } else {
    set ratio -
  }
  lappend table [string trimright [format "%2d %-40s %-36s %6d %9.1f %9.1f %9.1f %6s %7s %13s %1s" $rank $name \
    $driver $fanout $length $tree $detour $ratio [expr {$crosses ? "cross" : "-"}] $slack $mark]]
  lappend path_lines [format "%2d %s" $rank $route]
}

# REPORT
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set file [open $output.new w]
puts $file "TEN SIGNAL NETS WITH THE LONGEST DETOUR AT $stage ($source, $parasitics, slow corner)"
puts $file [format "worst setup slack %.3f ns; * marks a net on a path within %.1f ns of it (slack <= %.3f ns)" \
  $worst_setup $window [expr {$worst_setup + $window}]]
puts $file [format "%2s %-40s %-36s %6s %9s %9s %9s %6s %7s %13s" "#" net driver fanout "route um" "tree um" \
  "detour um" ratio "mid row" "setup ns"]
foreach line $table {
  puts $file $line
}
puts $file ""
puts $file "Worst setup path through each net"
foreach line $path_lines {
  puts $file $line
}
puts $file ""
puts $file [format "%d of ten within %.1f ns of the worst, %d of ten cross the middle macro row, %.0f s" \
  $near $window $crossing $seconds]
close $file
file rename -force $output.new $output
puts [exec cat $output]
