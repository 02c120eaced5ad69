set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set root_pin [[$block findInst u_clock_root] findITerm A]
set trunk [$pad_pin getNet]
if {[$root_pin getNet] ne $trunk} {
  error "u_clock_root/A is not on the trunk [$trunk getName]"
}

proc pin_box {iterm layer_name} {
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq $layer_name} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no $layer_name shape"
}

# CUT ARRAYS
# Every via level of the trunk has at least two cuts. The arrays take the cut size and pitch of
# the kit's generate rules. Each metal gets the larger of the rule's enclosure and the cut layer's
# own on all four sides, because viagen56 leaves Metal5 at none where TopVia1 needs 0.1 um. The
# arrays' metal meets the minimum area, so the stacks need no landing pads. TopVia1 takes one row of
# two cuts: with two by two its Metal5 was 1.46 um wide, and Metal5 of 1.4 um or more asks two cuts of
# each via that meets it (MINIMUMCUT), which the sign-off's router check counted one by one in r15.
proc cut_array {rule_name rows columns} {
  set block [ord::get_db_block]
  set rule [[ord::get_db_tech] findViaGenerateRule $rule_name]
  set metals {}
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "CUT"} {
      set cut $layer
      set cut_box [$layer_rule getRect]
      lassign [$layer_rule getSpacing] pitch_x pitch_y
    } else {
      lappend metals [list [$layer getRoutingLevel] $layer [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]]
    }
  }
  set name "[$cut getName]_trunk_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }

  lassign [lsort -integer -index 0 $metals] bottom top
  lassign $bottom -> bottom_layer bottom_enclosure
  lassign $top -> top_layer top_enclosure
  foreach enclosure_rule [$cut getTechLayerCutEnclosureRules] {
    set overhang [expr {max([$enclosure_rule getFirstOverhang], [$enclosure_rule getSecondOverhang])}]
    if {![$enclosure_rule isAbove]} {
      set bottom_enclosure [expr {max($bottom_enclosure, $overhang)}]
    }
    if {![$enclosure_rule isBelow]} {
      set top_enclosure [expr {max($top_enclosure, $overhang)}]
    }
  }

  set params [odb::dbViaParams]
  $params setBottomLayer $bottom_layer
  $params setCutLayer $cut
  $params setTopLayer $top_layer
  $params setXCutSize [$cut_box dx]
  $params setYCutSize [$cut_box dy]
  $params setXCutSpacing [expr {$pitch_x - [$cut_box dx]}]
  $params setYCutSpacing [expr {$pitch_y - [$cut_box dy]}]
  $params setXBottomEnclosure $bottom_enclosure
  $params setYBottomEnclosure $bottom_enclosure
  $params setXTopEnclosure $top_enclosure
  $params setYTopEnclosure $top_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

proc via_stack {swire x y arrays} {
  foreach {rule rows columns} $arrays {
    odb::dbSBox_create $swire [cut_array $rule $rows $columns] $x $y STRIPE
  }
}

# SPECIAL WIRING
# The trunk from the pad's p2c pin to u_clock_root is drawn on TopMetal1 at twice the minimum
# width, with a via stack at each end. The routers move or stall on FIXED regular wiring, so
# the net is made special for routing and its shapes are special wires, which both routers
# keep and route around. The final stage copies them into regular wiring for extraction.
set top_layer [$tech findLayer TopMetal1]
set half_width [$top_layer getWidth]
set swire [odb::dbSWire_create $trunk ROUTED]

# Pad end: the p2c pin's Metal3 edge is continued north out of the pad's obstruction
lassign [pin_box $pad_pin Metal3] pad_x0 pad_y0 pad_x1 pad_y1
set pad_x [expr {($pad_x0 + $pad_x1) / 2}]
set pad_stack_y [expr {$pad_y1 + round(2.5 * $dbu)}]
odb::dbSBox_create $swire [$tech findLayer Metal3] $pad_x0 $pad_y0 $pad_x1 $pad_stack_y STRIPE
via_stack $swire $pad_x $pad_stack_y {via3Array 2 2 via4Array 2 2 viagen56 1 2}

# Buffer end
# The A pin is 0.33 um high, room for one row of Via1 cuts, so that array lies along the pin
# and its Metal1 stays inside the pin, clear of the buffer's supply fingers
lassign [pin_box $root_pin Metal1] root_x0 root_y0 root_x1 root_y1
set root_x [expr {($root_x0 + $root_x1) / 2}]
set root_y [expr {($root_y0 + $root_y1) / 2}]
set landing [cut_array via1Array 1 2]
foreach box [$landing getBoxes] {
  if {[$box getTechLayer] ne [$landing getBottomLayer]} {
    continue
  }
  if {$root_x + [$box xMin] < $root_x0 || $root_x + [$box xMax] > $root_x1 ||
      $root_y + [$box yMin] < $root_y0 || $root_y + [$box yMax] > $root_y1} {
    error "two Via1 cuts do not fit on u_clock_root/A"
  }
}
via_stack $swire $root_x $root_y {via1Array 1 2 via2Array 2 2 via3Array 2 2 via4Array 2 2 viagen56 1 2}

# TopMetal1 north from the pad, then east or west to the buffer
odb::dbSBox_create $swire $top_layer [expr {$pad_x - $half_width}] [expr {$pad_stack_y - $half_width}] \
  [expr {$pad_x + $half_width}] [expr {$root_y + $half_width}] STRIPE
odb::dbSBox_create $swire $top_layer [expr {min($pad_x, $root_x) - $half_width}] [expr {$root_y - $half_width}] \
  [expr {max($pad_x, $root_x) + $half_width}] [expr {$root_y + $half_width}] STRIPE
$trunk setSpecial
puts [format "core_clk trunk drawn on TopMetal1 from (%.2f, %.2f) to (%.2f, %.2f)" \
  [expr {$pad_x / double($dbu)}] [expr {$pad_stack_y / double($dbu)}] \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
