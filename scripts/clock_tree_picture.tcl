proc picture_fail {message} {
  puts "clock tree picture: FAIL $message"
  exit 1
}

if {![file isfile $::env(CHECK_ODB)]} {
  picture_fail "no database $::env(CHECK_ODB)"
}
read_liberty $::env(STDCELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  picture_fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {dbu args} {
  return [join [lmap value $args {format %.3f [expr {$value / double($dbu)}]}]]
}

proc box_microns {dbu box} {
  return [microns $dbu [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_microns {dbu inst} {
  set box [$inst getBBox]
  return [microns $dbu [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TREE
# Down from the pad's core pin through buffers, inverters and delay cells (A to X or Y) and clock
# gates (CLK to GCLK). Each net takes the part of the net above it: the spine until a half root or
# a macro clock buffer, then that half or the macro tree, and a gated tree below each clock gate.
set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  picture_fail "no u_pad_core_clk in $::env(CHECK_ODB)"
}
set trunk [[$pad findITerm p2c] getNet]
if {$trunk eq "NULL"} {
  picture_fail "u_pad_core_clk/p2c is on no net"
}
set halves {u_clock_spine_north north u_clock_spine_south south}
set queue [list [list $trunk spine 0]]
set visited [dict create [$trunk getName] 1]
set nets {}
set gates {}
set roots {}
set loads [dict create]
set others {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net part gate
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      dict incr loads "pins of cells without Liberty"
      lappend others "[$inst getName]/$pin_name"
      continue
    }
    set pin [lindex [get_lib_pins -quiet [get_full_name $cell]/$pin_name] 0]
    set gating [expr {[string match sg13g2_*lgcp_* $master] && $pin_name eq "CLK"}]
    set sequential 0
    foreach cell_pin [get_lib_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $cell_pin is_register_clock]} {
        set sequential 1
      }
    }
    if {!$gating && ($sequential || [[$inst getMaster] isBlock])} {
      if {[get_property $pin is_clock]} {
        dict incr loads "register and macro clock pins"
        incr sinks
      } else {
        dict incr loads "data pins"
        lappend others "[$inst getName]/$pin_name"
      }
      continue
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    if {[llength $outputs] == 0} {
      dict incr loads "dummy loads"
      continue
    }
    set below_part $part
    set below_gate $gate
    if {$gating} {
      dict incr loads "clock gates"
      lappend gates [list [$inst getName] [centre_microns $dbu $inst]]
      set below_part gated
      set below_gate [llength $gates]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict incr loads "buffers, inverters and delay cells"
      if {$part eq "spine" && [dict exists $halves [$inst getName]]} {
        set below_part [dict get $halves [$inst getName]]
        lappend roots [list [$inst getName] [centre_microns $dbu $inst]]
      } elseif {$part eq "spine" && [string match u_clock_macro* [$inst getName]]} {
        set below_part macro
      }
    } else {
      dict incr loads "other pins"
      lappend others "[$inst getName]/$pin_name"
      continue
    }
    foreach output $outputs {
      if {![dict exists $visited [$output getName]]} {
        dict set visited [$output getName] 1
        lappend queue [list $output $below_part $below_gate]
      }
    }
  }
  lappend nets [list $net $part $gate $sinks]
}

# COUNTS
set parts {spine north south gated macro}
set counts [dict create]
foreach part $parts {
  dict set counts $part [list 0 0]
}
foreach row $nets {
  lassign $row net part gate sinks
  lassign [dict get $counts $part] net_count sink_count
  dict set counts $part [list [incr net_count] [expr {$sink_count + $sinks}]]
}
puts "clock tree picture: [llength $nets] core_clk nets below u_pad_core_clk in $::env(CHECK_ODB)"
puts "  walked through [join [lmap {kind count} $loads {format "%d %s" $count $kind}] {, }]"
foreach part $parts {
  lassign [dict get $counts $part] net_count sink_count
  puts [format "  %-6s %6d nets %6d sinks" $part $net_count $sink_count]
}
puts "  [llength $gates] clock gates, half roots [join [lmap root $roots {lindex $root 0}] {, }]"

# A pin that the walk cannot pass leaves part of the tree undrawn
set failures {}
if {[llength $others]} {
  lappend failures "[llength $others] pins on the tree that the walk cannot pass\
    ([join [lrange $others 0 4] {, }])"
}
if {[llength $roots] != 2} {
  lappend failures "[llength $roots] half roots reached from the pad, not 2"
}
foreach part {north south macro} {
  if {[lindex [dict get $counts $part] 1] == 0} {
    lappend failures "no clock pin on the $part tree"
  }
}

# WIRES
# Vias are left out, as they are smaller than a pixel
set shapes {}
set unrouted {}
set number 0
foreach row $nets {
  lassign $row net part gate sinks
  incr number
  set count 0
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          lappend shapes "wire $number [[$shape getTechLayer] getName] [microns $dbu [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]"
          incr count
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes "wire $number [[$box getTechLayer] getName] [box_microns $dbu $box]"
        incr count
      }
    }
  }
  if {$count == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "  [llength $shapes] wire shapes, [llength $unrouted] nets without a wire"
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets without a wire ([join [lrange $unrouted 0 4] {, }])"
}
if {[llength $failures]} {
  picture_fail [join $failures {; }]
}

# SHAPES
set file [open $::env(PICTURE_TEXT).new w]
puts $file "database $::env(CHECK_ODB)"
puts $file "core [box_microns $dbu [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "macro [$inst getName] [box_microns $dbu [$inst getBBox]]"
  }
}
set number 0
foreach row $nets {
  lassign $row net part gate sinks
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $file "net [incr number] $part $gate $sinks $pins [$net getName]"
}
foreach shape $shapes {
  puts $file $shape
}
set number 0
foreach gate $gates {
  lassign $gate name centre
  puts $file "gate [incr number] $name $centre"
}
foreach root $roots {
  lassign $root name centre
  puts $file "root $name $centre"
}
close $file
file rename -force $::env(PICTURE_TEXT).new $::env(PICTURE_TEXT)
puts "clock tree picture: wrote $::env(PICTURE_TEXT)"
