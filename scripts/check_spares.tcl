read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach_um $::env(SPARE_REACH_UM)
set failures [dict create]
proc fail {kind message} {
  dict lappend ::failures $kind $message
}

# GROUP MIX
# Cell name within its group, as the placement names it, and master. The placement abuts the flops
# in the group's lower row and the gates, then the tie cells, in the row above, in this order.
set mix [dict create]
set offsets [dict create]
foreach {row spec} [list 1 $::env(SPARE_LOGIC) 0 $::env(SPARE_FLOPS)] {
  set offset 0
  foreach entry $spec {
    if {![regexp {^(sg13g2_\w+):([0-9]+)$} $entry -> master count]} {
      error "spares: FAIL cannot read the spare mix entry '$entry'"
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "spares: FAIL the spare mix names $master, which no library holds"
    }
    for {set index 0} {$index < $count} {incr index} {
      set cell [string map {sg13g2_ {}} $master]_$index
      dict set mix $cell $master
      dict set offsets $cell [list $offset $row]
      incr offset [[[ord::get_db] findMaster $master] getWidth]
    }
  }
  set row_width($row) $offset
}
if {[dict size $mix] == 0} {
  error "spares: FAIL SPARE_LOGIC and SPARE_FLOPS are empty"
}

# USED SPARES
# USED_SPARES names the list of spares that a metal-only change has used: a line for each, its
# instance, master and pins as PIN=NET, and comment lines that start with #
set listing [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
set used [dict create]
if {$listing} {
  if {[catch {open $::env(USED_SPARES)} file]} {
    puts "spares: FAIL cannot read the used spares list $::env(USED_SPARES)"
    exit 1
  }
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[llength $fields] < 2 || [llength [lsearch -all -not -regexp [lrange $fields 2 end] {^[^=]+=[^=]+$}]]} {
      puts "spares: FAIL cannot read line $number of $::env(USED_SPARES): [string trim $line]"
      exit 1
    }
    lassign $fields name master
    if {[dict exists $used $name]} {
      fail list "$name is listed twice"
    }
    dict set used $name $master
  }
  close $file
}
dict for {name master} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail list "$name is listed but not in the database"
  } elseif {![regexp {^spare_g[0-9]{3}_(.+)$} $name -> cell] || ![dict exists $mix $cell]} {
    fail list "$name is listed but is no spare gate or flop"
  } elseif {[[$inst getMaster] getName] ne $master} {
    fail list "$name is a [[$inst getMaster] getName], listed as $master"
  }
}

# SPARE INSTANCES
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^(spare_g[0-9]{3})_(.+)$} $name -> group cell]} {
    dict lappend groups $group $inst
  } else {
    fail names "$name belongs to no spare group"
  }
}
if {[dict size $groups] == 0} {
  puts "spares: FAIL no spare groups (spare_gNNN_* instances) in $::env(CHECK_ODB)"
  exit 1
}

set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Pad at the root of a clock net, through buffers, inverters and clock gates, else the reason
# that the walk stopped
set clock_roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set root ""
  for {set step 0} {$step < 100 && $root eq ""} {incr step} {
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      set root "[$net getName] has [llength $drivers] drivers"
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        set root [$inst getName]
      }
      sg13g2_buf_* -
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        set root "[$net getName] is driven by [$inst getName] ($master)"
      }
    }
    if {$net eq "NULL"} {
      set root "[$inst getName] ($master) has an open input"
    }
  }
  if {$root eq ""} {
    set root "no pad within 100 cells above $start"
  }
  dict set ::clock_roots $start $root
  return $root
}

# GROUPS
set centres {}
set masters [dict create]
set used_masters [dict create]
set used_groups [dict create]
set spare_area 0.0
set flop_nets [dict create]
set tie_nets 0
set tie_fanout 0
foreach group [lsort [dict keys $groups]] {
  set insts [dict get $groups $group]
  set found [dict create]
  set ties {}
  lassign {inf inf -inf -inf} x0 y0 x1 y1
  foreach inst $insts {
    set name [$inst getName]
    set cell [string range $name [string length $group]+1 end]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set listed [dict exists $used $name]
    dict incr masters $master_name
    if {$listed} {
      dict incr used_masters $master_name
      dict lappend used_groups $group $name
    }
    set spare_area [expr {$spare_area + $area}]
    if {[regexp {^tie_[0-9]+$} $cell]} {
      if {$master_name ni {sg13g2_tielo sg13g2_tiehi}} {
        fail mix "$name is a $master_name, no tie cell"
      }
      lappend ties $inst
    } elseif {![dict exists $mix $cell]} {
      fail mix "$name ($master_name) is not in the group's mix"
    } elseif {[dict get $mix $cell] ne $master_name} {
      fail mix "$name is a $master_name where the mix has [dict get $mix $cell]"
    } else {
      dict set found $cell $inst
    }

    set status [$inst getPlacementStatus]
    if {$listed} {
      if {$status ne "FIRM"} {
        fail placement "$name is $status, not FIRM as placed"
      }
    } elseif {$status ni {FIRM LOCKED FIXED}} {
      fail placement "$name is $status, not fixed"
    }
    if {!$listed && ![$inst isDoNotTouch]} {
      fail dont_touch "$name has no dont_touch"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach cell [dict keys $mix] {
    if {![dict exists $found $cell]} {
      fail mix "$group lacks ${group}_$cell ([dict get $mix $cell])"
    }
  }
  if {[llength $ties] == 0} {
    fail mix "$group has no tie cell"
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $group]

  # Place: each cell's offset in the group gives a corner for the group. The corner that most
  # cells give is the group's place, and a cell that gives another has moved.
  set corners [dict create]
  set places {}
  foreach inst $insts {
    set cell [string range [$inst getName] [string length $group]+1 end]
    if {[dict exists $offsets $cell]} {
      lassign [dict get $offsets $cell] offset row
    } elseif {[regexp {^tie_([0-9]+)$} $cell -> index]} {
      set offset [expr {$row_width(1) + $index * [[$inst getMaster] getWidth]}]
      set row 1
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    set corner [list [expr {$x - $offset}] [expr {$y - $row * [[$inst getMaster] getHeight]}]]
    dict incr corners $corner
    lappend places [list $inst $corner]
  }
  set corner ""
  dict for {candidate count} $corners {
    if {$corner eq "" || $count > [dict get $corners $corner]} {
      set corner $candidate
    }
  }
  foreach place $places {
    lassign $place inst cell_corner
    lassign [$inst getLocation] x y
    if {$cell_corner ne $corner} {
      fail moved [format "%s is at (%.2f, %.2f), off its place in %s" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
    } elseif {![dict exists $row_orients $y] || [$inst getOrient] ne [dict get $row_orients $y]} {
      fail moved "[$inst getName] is [$inst getOrient], not in the orientation of its row"
    }
  }

  # Tie nets: loads of this group only, within the kit's fanout limit of 8
  set tie_names [lmap inst $ties {$inst getName}]
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail ties "[$tie getName] drives nothing"
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {![string match ${group}_* [[$load getInst] getName]]} {
          fail ties "[$net getName] of [$tie getName] feeds [[$load getInst] getName] outside $group"
        }
      }
      incr tie_nets
      set tie_fanout [expr {max($tie_fanout, $loads)}]
      if {$loads == 0 && ![dict exists $used_groups $group]} {
        fail ties "[$tie getName] drives nothing on [$net getName]"
      }
      if {$loads > 8} {
        fail ties "[$net getName] of [$tie getName] has $loads loads, over 8"
      }
    }
  }

  # Inputs tied, flop clocks on core_clk, outputs open; used spares joined to the logic
  foreach cell [dict keys $found] {
    set inst [dict get $found $cell]
    set listed [dict exists $used [$inst getName]]
    set flop [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          if {$flop && [$mterm getName] eq "CLK"} {
            fail clocks "$pin is open"
          } else {
            fail inputs "$pin is open"
          }
          continue
        }
        if {$flop && [$mterm getName] eq "CLK"} {
          set root [clock_root $net]
          if {$root eq "u_pad_core_clk"} {
            dict incr flop_nets [$net getName]
          } else {
            fail clocks "$pin on [$net getName] does not reach u_pad_core_clk: $root"
          }
          continue
        }
        set drivers [drivers_of $net]
        if {$listed} {
          set tie_drivers [lsearch -all -inline -regexp [lmap iterm $drivers {[$iterm getInst] getName}] \
            {^spare_g[0-9]{3}_tie_[0-9]+$}]
          if {[llength $tie_drivers]} {
            fail used_inputs "$pin is on [$net getName], the tie net of [join $tie_drivers {, }]"
          } elseif {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0} {
            fail used_inputs "$pin is on [$net getName], which nothing drives"
          }
          continue
        }
        set driver [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
        if {[llength [$net getBTerms]] || $driver eq "NULL" || [$driver getName] ni $tie_names} {
          fail inputs "$pin is on [$net getName], not on a tie cell of $group"
        }
      } else {
        set loads 0
        if {$net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$listed && $loads == 0} {
          fail used_outputs "$pin drives nothing"
        } elseif {!$listed && $loads > 0} {
          fail outputs "$pin drives $loads pins on [$net getName]"
        }
      }
    }
  }
}

# STANDARD-CELL AREA
# Every CORE class cell except fill and decap cells (CORE SPACER)
set cell_area 0.0
set spacers [dict create]
set registers {}
set register_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    dict incr spacers [$master getName]
    continue
  }
  if {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Registers: flip-flops with a CLK pin, spares excluded
  if {[string match sg13g2_*df* [$master getName]] && [$master findMTerm CLK] ne "NULL" &&
      ![string match spare_* [$inst getName]]} {
    if {![$inst isPlaced]} {
      fail reach "register [$inst getName] is not placed"
      continue
    }
    dict incr register_masters [$master getName]
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
      [$inst getName]]
  }
}

# REACH
# Manhattan distance from each register's centre to the centre of its nearest group's bounding box
set farthest {-1 "" ""}
foreach register $registers {
  lassign $register x y name
  set nearest inf
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set group [lindex $centre 2]
    }
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest $name $group]
  }
}
if {[llength $registers] == 0} {
  fail reach "no registers found"
}
lassign $farthest distance register group
set distance_um [expr {$distance / double($dbu)}]
if {$distance_um > $reach_um} {
  fail reach [format "register %s lies %.1f um from %s, over %s um" $register $distance_um $group $reach_um]
}

# REPORT
puts "spares: [dict size $groups] groups in $::env(CHECK_ODB)"
set used_column [expr {$listing ? " %6s" : ""}]
puts [format "  %-20s %6s %10s$used_column" master cells "area um2" used]
foreach master_name [lsort [dict keys $masters]] {
  set master [[ord::get_db] findMaster $master_name]
  set count [dict get $masters $master_name]
  puts [format "  %-20s %6d %10.1f$used_column" $master_name $count \
    [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] \
    [expr {[dict exists $used_masters $master_name] ? [dict get $used_masters $master_name] : 0}]]
}
puts [format "  %-20s %6d %10.1f$used_column" total [tcl::mathop::+ {*}[dict values $masters]] $spare_area \
  [tcl::mathop::+ 0 {*}[dict values $used_masters]]]
puts [format "  spare area %.1f um2 is %.2f%% of %.1f um2 of standard cells (CORE class with the spares)" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {[dict size $spacers]} {
  puts "  fill and decap cells left out of the standard-cell area: [join [lsort [dict keys $spacers]] {, }]"
} else {
  puts "  no fill or decap cells placed"
}
set flop_net_names [lsort [dict keys $flop_nets]]
if {[llength $flop_net_names] > 4} {
  set flop_net_names [concat [lrange $flop_net_names 0 3] ...]
}
puts "  spare flops on core_clk nets: [tcl::mathop::+ 0 {*}[dict values $flop_nets]] [join $flop_net_names {, }]"
puts "  tie nets: $tie_nets, largest fanout $tie_fanout"
puts "  registers: [llength $registers] of [join [lmap {name count} $register_masters {format "%s %d" $name $count}] {, }]"
if {$register ne ""} {
  puts [format "  farthest register %s, %.1f um from the centre of %s, reach %s um" $register $distance_um $group $reach_um]
}

# USED SPARES BY GROUP
if {$listing} {
  puts "  used spares: [dict size $used] listed in $::env(USED_SPARES)"
  foreach used_group [lsort [dict keys $used_groups]] {
    puts "  $used_group"
    foreach name [lsort [dict get $used_groups $used_group]] {
      set inst [$block findInst $name]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
      }
      puts "    $name [[$inst getMaster] getName] [join [lsort $pins] { }]"
    }
  }
}

# GROUP TABLE
# With SPARES_TABLE set, the groups and the nearest macro row or channel of each go to a table for
# the integration notes
if {[info exists ::env(SPARES_TABLE)] && $::env(SPARES_TABLE) ne ""} {
  set file [open $::env(SPARES_TABLE) w]
  puts $file ".. Written by scripts/check_spares.tcl (make check-spares SPARES_TABLE=...) from $::env(SPARES_RUN)."
  puts $file ""
  puts $file ".. list-table:: Spare cell groups, centres in um from the die origin, $::env(SPARES_RUN)"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - Group"
  puts $file "     - Centre x"
  puts $file "     - Centre y"
  foreach centre [lsort -index 2 $centres] {
    lassign $centre x y group
    puts $file "   * - ``$group``"
    puts $file [format "     - %.1f" [expr {$x / double($dbu)}]]
    puts $file [format "     - %.1f" [expr {$y / double($dbu)}]]
  }
  close $file
}

if {[dict size $failures]} {
  set count 0
  dict for {kind messages} $failures {
    incr count [llength $messages]
    puts "  $kind: [llength $messages] failed"
    foreach message [lrange $messages 0 2] {
      puts "    $message"
    }
    if {[llength $messages] > 3} {
      puts "    and [expr {[llength $messages] - 3}] more"
    }
  }
  puts "spares: FAIL $count missed in [join [dict keys $failures] {, }]"
  exit 1
}
set used_text [expr {$listing ? ", [dict size $used] used in [join [lsort [dict keys $used_groups]] {, }]" : ""}]
puts [format "spares: PASS %d groups, %.1f um2 (%.2f%%), farthest register %.1f um from a group%s" [dict size $groups] \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $distance_um $used_text]
