set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_2_eco

# CORE_CLK TRUNK
# The routers kept the trunk as special wiring. It becomes regular wiring of the same shapes,
# at twice the minimum width and with the stacks' landing pads as patches, so that extraction
# and the trunk check read it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set trunk [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
# A DEF reader rejects a rule that leaves out a routing layer, and a wire on a layer that its rule
# leaves out, so the rule names every routing layer
set rule [$block findNonDefaultRule trunk_double]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block trunk_double]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}

set vias {}
set pads {}
set wires {}
foreach swire [$trunk getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lappend vias [list [[$box getTechVia] getName] {*}[$box getViaXY]]
    } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend pads [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $vias] != 8 || [llength $wires] != 2} {
  error "the trunk [$trunk getName] has [llength $vias] special vias and [llength $wires] TopMetal1 wires, not 8 and 2"
}

# Stack points: the pad end carries three vias, the buffer end five
set points [lsort -unique [lmap via $vias {lrange $via 1 2}]]
set stacks [lsort -integer -index 1 $points]
lassign [lindex $stacks 0] pad_x pad_y
lassign [lindex $stacks 1] root_x root_y
set stub [lindex [lsort -integer -index 2 [lsearch -all -inline -index 0 $pads Metal3]] 0]

proc patch {encoder layer x y} {
  foreach pad $::pads {
    lassign $pad name x0 y0 x1 y1
    if {$name eq $layer && $x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
  }
}

foreach swire [$trunk getSWires] {
  odb::dbSWire_destroy $swire
}
$trunk clearSpecial
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath [$tech findLayer Metal3] ROUTED [$rule getLayerRule [$tech findLayer Metal3]]
$encoder addPoint $pad_x [expr {[lindex $stub 2] + [[$tech findLayer Metal3] getWidth]}]
$encoder addPoint $pad_x $pad_y
foreach via {Via3_XX Via4_XX TopVia1EWNS} layer {Metal4 Metal5 TopMetal1} {
  $encoder addTechVia [$tech findVia $via]
  patch $encoder $layer $pad_x $pad_y
}
$encoder addPoint $pad_x $root_y
$encoder addPoint $root_x $root_y
foreach via {TopVia1EWNS Via4_XX Via3_XX Via2_XX Via1_XX} layer {Metal5 Metal4 Metal3 Metal2 Metal1} {
  $encoder addTechVia [$tech findVia $via]
  patch $encoder $layer $root_x $root_y
}
$encoder end
$trunk setNonDefaultRule $rule
puts "core_clk trunk [$trunk getName] turned into regular wiring"

# SUPPLIES
# Fill and antenna cells joined after the grid was connected. global_connect passes over
# dont_touch cells, so a cell that was made dont_touch before its supplies were joined stops here.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
save_checkpoint 6_final
write_verilog $flow_dir/6_final.v
