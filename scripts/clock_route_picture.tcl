read_liberty $::env(STDCELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(CHECK_ODB)

# CLOCK NETS AND DETOURS
# The route check's own walk and measure. Its failure on the bound still leaves the table of nets.
if {[catch {source scripts/check_clock_routes.tcl} message] && ![string match "clock routes: FAIL *" $message]} {
  puts "clock picture: FAIL $message"
  exit 1
}
if {![info exists rows] || [llength $rows] == 0} {
  puts "clock picture: FAIL no routed core_clk net in $::env(CHECK_ODB)"
  exit 1
}
set count $::env(PICTURE_NETS)
if {![string is integer -strict $count] || $count < 1} {
  puts "clock picture: FAIL PICTURE_NETS is $count, not a count of nets"
  exit 1
}

proc microns {dbu args} {
  return [join [lmap value $args {format %.3f [expr {$value / double($dbu)}]}]]
}

proc box_microns {dbu box} {
  return [microns $dbu [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# RECTANGLES
set file [open $::env(PICTURE_TEXT) w]
puts $file "database $::env(CHECK_ODB)"
puts $file "core [box_microns $dbu [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $file "macro [$inst getName] [box_microns $dbu [$inst getBBox]]"
  }
}

set rank 0
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row detour name driver fanout length hpwl tree
  incr rank
  set net [$block findNet $name]
  set shapes 0
  if {[$net getWire] ne "NULL"} {
    set source wires
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          puts $file "wire $rank [[$shape getTechLayer] getName] [microns $dbu [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]"
          incr shapes
        }
      }
    }
  } elseif {[llength [$net getGuides]]} {
    set source guides
    foreach guide [$net getGuides] {
      puts $file "guide $rank [[$guide getLayer] getName] [box_microns $dbu [$guide getBox]]"
      incr shapes
    }
  } else {
    set source special
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $file "wire $rank [[$box getTechLayer] getName] [box_microns $dbu $box]"
          incr shapes
        }
      }
    }
  }
  if {$shapes == 0} {
    puts "clock picture: FAIL $name has no route shape"
    exit 1
  }
  puts $file [format "net %d %s %.1f %.1f %.1f %.1f %d %s" $rank $name $detour $length $hpwl $tree $fanout $source]

  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set kind [expr {[$iterm isOutputSignal] ? "driver" : "sink"}]
    puts $file "$kind $rank [microns $dbu $x $y]"
  }
  puts [format "clock picture: %d %s, detour %.1f um, %d %s" $rank $name $detour $shapes $source]
}
close $file
puts "clock picture: wrote $::env(PICTURE_TEXT)"
