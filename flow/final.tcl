set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_2_eco

# CORE_CLK TRUNK
# The routers kept the trunk as special wiring. It becomes regular wiring of the same shapes and
# the same cut arrays, at twice the minimum width, so that extraction and the trunk check read it.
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

# Each via level is one via, a generated array of cuts, so a stack is a sequence of vias
set vias {}
set wires {}
set stub {}
foreach swire [$trunk getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      set add addVia
      if {$via eq "NULL"} {
        set via [$box getTechVia]
        set add addTechVia
      }
      lappend vias [list {*}[$box getViaXY] [[$via getBottomLayer] getRoutingLevel] $add $via]
    } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[[$box getTechLayer] getName] eq "Metal3" && $stub eq ""} {
      set stub [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      error "the trunk [$trunk getName] has an unexpected [[$box getTechLayer] getName] shape"
    }
  }
}

# Stack points: the pad end carries three via levels, the buffer end five
lassign [lsort -integer -index 1 [lsort -unique [lmap via $vias {lrange $via 0 1}]]] pad_point root_point
lassign $pad_point pad_x pad_y
lassign $root_point root_x root_y
set pad_vias {}
set root_vias {}
foreach via $vias {
  if {[lrange $via 0 1] eq $pad_point} {
    lappend pad_vias $via
  } else {
    lappend root_vias $via
  }
}
set pad_vias [lsort -integer -index 2 $pad_vias]
set root_vias [lsort -integer -decreasing -index 2 $root_vias]
if {[llength $pad_vias] != 3 || [llength $root_vias] != 5 || [llength $wires] != 2 || $stub eq ""} {
  error "the trunk [$trunk getName] has [llength $pad_vias] and [llength $root_vias] via levels at its ends and\
    [llength $wires] TopMetal1 wires, not 3, 5 and 2 with a Metal3 stub"
}

foreach swire [$trunk getSWires] {
  odb::dbSWire_destroy $swire
}
$trunk clearSpecial
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath [$tech findLayer Metal3] ROUTED [$rule getLayerRule [$tech findLayer Metal3]]
$encoder addPoint $pad_x [expr {[lindex $stub 1] + [[$tech findLayer Metal3] getWidth]}]
$encoder addPoint $pad_x $pad_y
foreach via $pad_vias {
  $encoder {*}[lrange $via 3 4]
}
$encoder addPoint $pad_x $root_y
$encoder addPoint $root_x $root_y
foreach via $root_vias {
  $encoder {*}[lrange $via 3 4]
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
