read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Every layer of a routed shape, via layers included
proc wire_layers {wire} {
  set layers {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

# SIGNAL LAYERS
# Signals stay on Metal1 to Metal5 and their vias. The core_clk trunk alone may also use TopMetal1.
# The bond pads' ports lie on TopMetal2 and are left to the sign-off routing check.
set signal_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set trunk_layers [concat $signal_layers TopVia1 TopMetal1]
set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  puts "layers: FAIL no u_pad_core_clk in $::env(CHECK_ODB)"
  exit 1
}
set trunk [[$pad findITerm p2c] getNet]

set routed 0
set misses {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set allowed [expr {$net eq $trunk ? $trunk_layers : $signal_layers}]
  set used {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set used [wire_layers $wire]
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      lappend used [[$box getTechLayer] getName]
    }
  }
  set stray [lmap layer [lsort -unique $used] {expr {$layer in $allowed ? [continue] : $layer}}]
  if {[llength $stray]} {
    lappend misses "[$net getName] on [join $stray {, }]"
  }
}

if {$routed == 0} {
  puts "layers: FAIL $::env(CHECK_ODB) has no routed signal net"
  exit 1
}
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "  $miss"
  }
  puts "layers: FAIL [llength $misses] signal nets off their layers, of $routed routed"
  exit 1
}
puts "layers: PASS $routed routed signal nets on Metal1 to Metal5, [$trunk getName] also on TopMetal1"
