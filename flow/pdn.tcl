source flow/common.tcl
load_checkpoint 2_1_floorplan

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
# The clock root buffer is dont_touch, which global_connect respects
unset_dont_touch [get_cells u_clock_root]
global_connect
set_dont_touch [get_cells u_clock_root]
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails are fed from TopMetal1 straps every STRAP_PITCH per net, VDD and VSS alternating,
# which keeps each rail's run to a via stack short enough for its current limit. The core_clk
# trunk rises on TopMetal1 between the pad's p2c pin and u_clock_root, so the straps leave
# their gap centred on the two.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pad_box [[[$block findInst u_pad_core_clk] findITerm p2c] getBBox]
set root_box [[[$block findInst u_clock_root] findITerm A] getBBox]
set trunk_x [expr {([$pad_box xMin] + [$pad_box xMax] + [$root_box xMin] + [$root_box xMax]) / 4.0 / $dbu}]
set pitch $::env(STRAP_PITCH)
set offset_x [expr {fmod($trunk_x - [$core xMin] / double($dbu) + $pitch / 4.0, $pitch)}]
set offset_x [expr {round($offset_x * 100) / 100.0}]
set offset_y [expr {fmod($core_height / 2 - $::env(STRAP_PITCH_TM2) / 2.0, $::env(STRAP_PITCH_TM2))}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
  -widths [list $::env(RING_WIDTH) $::env(RING_WIDTH)] \
  -spacings [list $::env(RING_SPACING) $::env(RING_SPACING)] -core_offsets {4 4} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH_TM1) -pitch $pitch \
  -offset $offset_x -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH_TM2) -pitch $::env(STRAP_PITCH_TM2) \
  -offset [expr {$offset_y - $::env(STRAP_WIDTH_TM2) / 2.0}] -extend_to_core_ring

# Each rail's via stack is cut to a few columns, so that it blocks few Metal2 to Metal5 tracks
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1
define_pdn_grid -name macro_grid -macro -cells $::env(SRAM) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macro_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# PAD CONNECTIONS
# The ring stands 19 um inside the pads, and -connect_to_pads joins none of them to it, so the
# grid was fed from a few east-side strap ends alone. Each core supply pad gets a strap from its
# core-side pin to the far edge of its ring: VDD pads from their TopMetal2 pin, VSS pads from
# their TopMetal1 pin. Where a strap crosses the other net's ring it changes layer, and it takes
# the widest gap between the strap ends in its way.
set tech [ord::get_db_tech]
set layers [list [$tech findLayer TopMetal1] [$tech findLayer TopMetal2]]
set top_via [$tech findVia TopVia2EWNS]
set clearance [expr {round(2.0 * $dbu)}]
set finger_max [expr {round(30.0 * $dbu)}]

proc swire_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A pad row runs along x (south and north) or y (east and west); across points into the core
proc across_of {box} {
  global vertical
  return [expr {$vertical ? [list [lindex $box 1] [lindex $box 3]] : [list [lindex $box 0] [lindex $box 2]]}]
}

proc along_of {box} {
  global vertical
  return [expr {$vertical ? [list [lindex $box 0] [lindex $box 2]] : [list [lindex $box 1] [lindex $box 3]]}]
}

proc strap {swire layer along0 along1 across0 across1} {
  global vertical
  set a [expr {min($across0, $across1)}]
  set b [expr {max($across0, $across1)}]
  set box [expr {$vertical ? [list $along0 $a $along1 $b] : [list $a $along0 $b $along1]}]
  odb::dbSBox_create $swire $layer {*}$box STRIPE
  return $box
}

proc widest_gap {span blocked} {
  lassign $span low high
  set best [list $low $low]
  foreach cut [lsort -integer -index 0 $blocked] {
    lassign $cut start stop
    if {$start - $low > [lindex $best 1] - [lindex $best 0]} {
      set best [list $low $start]
    }
    set low [expr {max($low, $stop)}]
  }
  if {$high - $low > [lindex $best 1] - [lindex $best 0]} {
    set best [list $low $high]
  }
  return $best
}

proc via_array {swire box} {
  set step [expr {round(2.9 * [[ord::get_db_block] getDefUnits])}]
  set margin [expr {round(1.5 * [[ord::get_db_block] getDefUnits])}]
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $step} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $step} {
      odb::dbSBox_create $swire $::top_via $x $y STRIPE
    }
  }
}

set pad_straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [expr {$master eq "sg13g2_IOPadVdd" ? [$block findNet VDD] : [$block findNet VSS]}]
  set other [expr {$master eq "sg13g2_IOPadVdd" ? [$block findNet VSS] : [$block findNet VDD]}]
  set pin_layer [lindex $layers [expr {$master eq "sg13g2_IOPadVdd" ? 1 : 0}]]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1

  # Side, the row axis and the direction into the core
  if {$py1 <= [$core yMin]} {
    set side south
  } elseif {$py0 >= [$core yMax]} {
    set side north
  } elseif {$px1 <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set vertical [expr {$side in {south north}}]
  set ring_layer [lindex $layers [expr {$vertical ? 1 : 0}]]
  set other_layer [lindex $layers [expr {$vertical ? 0 : 1}]]
  set sign [expr {$side in {south west} ? 1 : -1}]

  # The pad's span along the row and its core-side edge
  if {$vertical} {
    set span [list $px0 $px1]
    set edge [expr {$sign > 0 ? $py1 : $py0}]
  } else {
    set span [list $py0 $py1]
    set edge [expr {$sign > 0 ? $px1 : $px0}]
  }
  # The pin band nearest the core, and both rings of this side
  set pin {}
  foreach shape [[$inst findITerm [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]] getGeometries] {
    lassign $shape layer rect
    set candidate [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    lassign [across_of $candidate] a0 a1
    if {$layer eq $pin_layer && abs(($sign > 0 ? $a1 : $a0) - $edge) < round(25 * $dbu)} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] has no $master pin on [$pin_layer getName] at its core side"
  }
  set rings {}
  foreach ring_net [list $net $other] {
    foreach candidate [swire_boxes $ring_net $ring_layer] {
      lassign [along_of $candidate] b0 b1
      lassign [across_of $candidate] a0 a1
      if {$b0 < [lindex $span 1] && $b1 > [lindex $span 0] && ($sign > 0 ? $a0 > $edge : $a1 < $edge)
          && abs($a0 - $edge) < round(60 * $dbu)} {
        lappend rings [list $ring_net $candidate]
      }
    }
  }
  set own [lindex [lsearch -inline -index 0 $rings $net] 1]
  set between [lindex [lsearch -inline -index 0 $rings $other] 1]
  if {$own eq ""} {
    error "no [$net getName] ring on [$ring_layer getName] beside [$inst getName]"
  }
  lassign [across_of $own] own0 own1
  set far [expr {$sign > 0 ? $own1 : $own0}]
  set outer [expr {$between eq "" || ($sign > 0 ? [lindex [across_of $between] 0] > $own0 : [lindex [across_of $between] 1] < $own1)}]
  lassign [across_of $pin] pin0 pin1
  set start [expr {$sign > 0 ? $pin0 : $pin1}]

  # The layer that crosses the gap, and the shapes it keeps clear of: the other net's, and the
  # own net's strap ends and corner rings, which the strap needs not touch
  set swire [odb::dbSWire_create $net ROUTED]
  set cross_layer [expr {$outer ? $pin_layer : ($pin_layer eq $ring_layer ? $other_layer : $pin_layer)}]
  set blocked {}
  foreach candidate [concat [swire_boxes $other $cross_layer] [swire_boxes $net $cross_layer]] {
    if {$candidate eq $own} {
      continue
    }
    lassign [across_of $candidate] a0 a1
    if {$a1 > min($start, $far) && $a0 < max($start, $far)} {
      lassign [along_of $candidate] b0 b1
      lappend blocked [list [expr {$b0 - $clearance}] [expr {$b1 + $clearance}]]
    }
  }
  lassign [widest_gap [along_of $pin] $blocked] lane0 lane1
  if {$lane1 - $lane0 > $finger_max} {
    set middle [expr {($lane0 + $lane1) / 2}]
    set lane0 [expr {$middle - $finger_max / 2}]
    set lane1 [expr {$middle + $finger_max / 2}]
  }
  if {$cross_layer eq $pin_layer} {
    set box [strap $swire $pin_layer $lane0 $lane1 $start $far]
    if {$pin_layer ne $ring_layer} {
      via_array $swire [strap $swire $ring_layer $lane0 $lane1 $own0 $own1]
    }
  } else {
    # Same layer as a ring in the way: out on the pin's layer, across on the other, back down
    lassign [across_of $between] between0 between1
    set stop [expr {$sign > 0 ? $between0 - $clearance : $between1 + $clearance}]
    set step [expr {$sign * round(6 * $dbu)}]
    strap $swire $pin_layer $lane0 $lane1 $start $stop
    via_array $swire [strap $swire $cross_layer $lane0 $lane1 [expr {$stop - $step}] $stop]
    strap $swire $cross_layer $lane0 $lane1 [expr {$stop - $step}] $far
    via_array $swire [strap $swire $ring_layer $lane0 $lane1 $own0 $own1]
  }
  incr pad_straps
}
puts "pad straps: $pad_straps"

save_checkpoint 2_floorplan
