set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set top_layer $::env(ECO_TOP_LAYER)

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is on no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routing layers of a net's wire, a via by both of its metals
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# BASE STRUCTURE
# The taps are named in release 1.2's netlist, whose identity the fingerprint holds. Each is checked
# against its driver before it is used, so that a different base stops here.
set irq_register {u_core.u_spi_regs.irq$_DFF_PN0_}
set expected {
  _00546_ sg13g2_nand4_1 Y
  _33665_ sg13g2_nand2_1 Y
  net9869 sg13g2_buf_1 X
  _33661_ sg13g2_nand2_1 Y
  _33657_ sg13g2_inv_1 Y
  _41305_ sg13g2_nand4_1 Y
  {u_core.u_spi_regs.u_serial.shift_in\[4\]} sg13g2_sdfrbpq_1 Q
}
foreach {name master pin} $expected {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  set source [driver $net]
  if {[[[$source getInst] getMaster] getName] ne $master || [[$source getMTerm] getName] ne $pin} {
    error "eco: $name is driven by [[$source getInst] getName]/[[$source getMTerm] getName], not a $master $pin"
  }
}
if {[[pin_net $irq_register D] getName] ne "_00546_"} {
  error "eco: the irq register's D is not on _00546_"
}
set decode [[driver [$block findNet _33663_]] getInst]
if {[[$decode getMaster] getName] ne "sg13g2_nor2_1" || [[pin_net [$decode getName] A] getName] ne "net9869" ||
    [[pin_net [$decode getName] B] getName] ne "_33661_"} {
  error "eco: _33663_ is not the NOR of net9869 and _33661_"
}
set read_load [[$block findInst _86068_] findITerm B2]
if {[[$read_load getNet] getName] ne "_41305_"} {
  error "eco: read data bit 5 does not reach _86068_/B2"
}

# Any enabled status bit, into the irq register
set irq_any [$block findNet _00546_]
# CONTROL write strobe, active low: the hold select of the CONTROL bits
set write_control_n [$block findNet _33665_]
# Address bits 3 to 0 equal to CONTROL's is the NOR of these two nets (_33663_ in release 1.2, whose
# wire reaches Metal4, so the change builds its own copy from the two)
set control_low_a [$block findNet net9869]
set control_low_b [$block findNet _33661_]
# Address bits 6 to 4 not all zero
set global_n [$block findNet _33657_]
# Read data bit 5, loaded into the SPI output shift register
set read_bit [$block findNet _41305_]
# Write data bit 5
set write_bit [$block findNet {u_core.u_spi_regs.u_serial.shift_in\[4\]}]

# SPARE GROUP
# The group with every cell that the change needs, nearest to the middle of the taps
set needs {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_inv_2 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1}
set taps [list [[inst $irq_register] findITerm D] [driver $write_control_n] [driver $control_low_a] \
  [driver $control_low_b] [driver $global_n] [driver $read_bit] [driver $write_bit]]
set middle_x 0
set middle_y 0
foreach iterm $taps {
  lassign [pin_point $iterm] x y
  incr middle_x $x
  incr middle_y $y
}
set middle [list [expr {$middle_x / [llength $taps]}] [expr {$middle_y / [llength $taps]}]]
set groups [dict create]
foreach spare [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$spare getName] -> group]} {
    dict lappend groups $group $spare
  }
}
set best ""
dict for {group cells} $groups {
  set ok 1
  foreach {master count} $needs {
    set have [llength [lsearch -all [lmap cell $cells {[$cell getMaster] getName}] $master]]
    if {$have < $count} {
      set ok 0
    }
  }
  if {!$ok} {
    continue
  }
  set location [[lindex $cells 0] getLocation]
  set reach [distance $location $middle]
  if {$best eq "" || $reach < $best_reach} {
    set best $group
    set best_reach $reach
  }
}
puts [format "eco: spare group %s, %.1f um from the middle of the taps" $best [expr {double($best_reach) / $dbu}]]
set flop [inst ${best}_sdfrbpq_1_0]
set hold_mux [inst ${best}_mux2_1_0]
set polarity_xor [inst ${best}_xor2_1_0]
set address_inverter [inst ${best}_inv_2_0]
set read_inverter [inst ${best}_inv_2_1]
set address_nor [inst ${best}_nor2_1_0]
set decode_nor [inst ${best}_nor2_1_1]
set read_gate [inst ${best}_a21oi_1_0]
set used [list $flop $hold_mux $polarity_xor $address_inverter $read_inverter $address_nor $decode_nor $read_gate]
set flop_point [pin_point [$flop findITerm RESET_B]]

# LEAVES WITH ROOM
# Reset and scan enable come from the leaf of their tree nearest to the new register that has room
# under the fanout limit of 8
proc nearest_leaf {point pins_of room} {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {[fanout $net] > 8 - $room} {
      continue
    }
    set hit 0
    foreach iterm [$net getITerms] {
      if {[string match $pins_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$net getITerms] {
      set reach [distance [pin_point $iterm] $point]
      if {$best eq "" || $reach < $best_reach} {
        set best $net
        set best_reach $reach
      }
    }
  }
  return $best
}
set reset_leaf [nearest_leaf $flop_point {u_core.u_spi_regs.*/RESET_B} 1]
set scan_enable_leaf [nearest_leaf $flop_point {u_core.u_spi_regs.*/SCE} 1]
foreach {role net} [list reset $reset_leaf "scan enable" $scan_enable_leaf] {
  if {$net eq ""} {
    error "eco: no $role leaf with room"
  }
  puts "eco: $role from [$net getName], fanout [fanout $net]"
}

# SCAN STITCH
# The new register goes into the chain link whose two ends are nearest to it: the link's
# register keeps its output, which feeds the new register's scan input, and the next register
# of the chain takes the new register's output
set stitch ""
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCD" || [string match spare_* [[$iterm getInst] getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[driver $net] getMTerm] getName] ne "Q"} {
    continue
  }
  # Both ends rising-edge flops of the spare flop's own kind; make check-scan shifts the chain
  # and the shift mode times it
  if {[[[[driver $net] getInst] getMaster] getName] ne [[$flop getMaster] getName] ||
      [[[$iterm getInst] getMaster] getName] ne [[$flop getMaster] getName]} {
    continue
  }
  set reach [expr {[distance [pin_point $iterm] $flop_point] + [distance [pin_point [driver $net]] $flop_point]}]
  if {$stitch eq "" || $reach < $stitch_reach} {
    set stitch $iterm
    set stitch_reach $reach
  }
}
if {$stitch eq ""} {
  error "eco: no chain link between two [[$flop getMaster] getName] flops"
}
set chain_net [$stitch getNet]
puts [format "eco: stitched between %s and %s (%.1f um)" [[[driver $chain_net] getInst] getName] \
  [[$stitch getInst] getName] [expr {double($stitch_reach) / $dbu}]]

# TAP FANOUT BEFORE
set tap_nets [list $irq_any $write_control_n $control_low_a $control_low_b $global_n $read_bit $write_bit $reset_leaf \
  $scan_enable_leaf $chain_net]
set fanout_before [dict create]
foreach net $tap_nets {
  dict set fanout_before [$net getName] [fanout $net]
}

# CONNECTIONS
# New nets join spare pins. Every net that gains or loses a load is routed again whole, on Metal1 to
# the top ECO layer: the tapped nets, the irq register's input, read data bit 5, the chain link and
# the spare group's tie nets. (Branches routed alone to a pin of their net and merged afterwards, as
# in run r22, left the two wires' Via1 cuts overlapping on that pin.)
foreach cell $used {
  $cell setDoNotTouch 0
}
set rerouted {}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::rerouted $old
  }
  $iterm connect $net
  $net setDoNotTouch 0
  lappend ::rerouted $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::rerouted $net
  return $net
}

set polarity [new_net u_core.u_spi_regs.irq_active_low]
set polarity_next [new_net eco_irq_active_low_next]
set irq_next [new_net eco_irq_next]
set control_low [new_net eco_control_low]
set control_low_n [new_net eco_control_low_n]
set control_read [new_net eco_control_read]
set read_bit_n [new_net eco_read_data5_n]
set read_bit_new [new_net eco_read_data5]

# Register: loads write data bit 5 on a CONTROL write and holds otherwise
join_pin $flop Q $polarity
join_pin $flop D $polarity_next
join_pin $hold_mux X $polarity_next
join_pin $hold_mux A1 $polarity
join_pin $hold_mux S $write_control_n
join_pin $hold_mux A0 $write_bit
join_pin $flop RESET_B $reset_leaf

# Scan: shifts from the chain link's register into the next one through the new register
join_pin $flop SCE $scan_enable_leaf
join_pin $flop SCD $chain_net
join_pin [$stitch getInst] SCD $polarity

# irq register: any enabled status bit, inverted when the bit is set
join_pin $polarity_xor A $irq_any
join_pin $polarity_xor B $polarity
join_pin $polarity_xor X $irq_next
join_pin [inst $irq_register] D $irq_next

# Read-back: CONTROL bit 5 into read data bit 5, which reads 0 at CONTROL in release 1.2
join_pin $decode_nor A $control_low_a
join_pin $decode_nor B $control_low_b
join_pin $decode_nor Y $control_low
join_pin $address_inverter A $control_low
join_pin $address_inverter Y $control_low_n
join_pin $address_nor A $control_low_n
join_pin $address_nor B $global_n
join_pin $address_nor Y $control_read
join_pin $read_gate A1 $polarity
join_pin $read_gate A2 $control_read
join_pin $read_gate B1 $read_bit
join_pin $read_gate Y $read_bit_n
join_pin $read_inverter A $read_bit_n
join_pin $read_inverter Y $read_bit_new
# Read data bit 5 loses this load, so it is routed again whole
$read_bit setDoNotTouch 0
lappend rerouted $read_bit
$read_load disconnect
$read_load connect $read_bit_new

set rerouted [lsort -unique $rerouted]
foreach {net} $tap_nets {
  if {[fanout $net] > 8} {
    error "eco: [$net getName] drives [fanout $net] loads, over the limit of 8"
  }
}

# LAYERS
# Every net routed again keeps to Metal1 up to the top ECO layer, and must have had its old wire there
# too, or a frozen layer would lose it.
set routed_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routed_layers [$layer getName]
    if {[$layer getName] eq $top_layer} {
      break
    }
  }
}
foreach net $rerouted {
  foreach layer [wire_layers $net] {
    if {$layer ni $routed_layers} {
      error "eco: [$net getName] runs on $layer, outside Metal1 to $top_layer"
    }
  }
}

# GUIDES
# Only the nets routed again have guides: a box round their pins, one global routing cell wider on
# each side, on every routing layer of the change. The rest lose their guides and keep their wires.
set grid [$block getGCellGrid]
set cell_size [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
foreach net [$block getNets] {
  $net clearGuides
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # A tie net that lost all its loads keeps its tie cell and no wire
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "eco: [$net getName] is left with one pin and no wire"
    continue
  }
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x0 [expr {($x0 / $cell_size - 1) * $cell_size}]
  set y0 [expr {($y0 / $cell_size - 1) * $cell_size}]
  set x1 [expr {($x1 / $cell_size + 2) * $cell_size}]
  set y1 [expr {($y1 / $cell_size + 2) * $cell_size}]
  foreach name $routed_layers {
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}
puts "eco: [llength $rerouted] nets routed again whole"

# DETAILED ROUTE
set_routing_layers -signal Metal1-$top_layer
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# MARKERS
# The router's report must be empty: any marker, on a net of the change or not, stops the stage
set report [open $flow_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers} {
  error "eco: the router left $markers markers (eco_drc.rpt)"
}
puts "eco: the router left no marker"

foreach cell $used {
  $cell setDoNotTouch 1
}

# RECORD
# The used spares, which the spare and scan checks read from the committed copy of this list
set list [open $flow_dir/used_spares.txt w]
puts $list "# Spare cells used by the release 1.3 change: instance, cell and pin=net"
foreach cell $used {
  set pins {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
  }
  puts $list "[$cell getName] [[$cell getMaster] getName] [join [lsort $pins]]"
}
close $list

set report [open $flow_dir/eco_taps.txt w]
puts $report [format "%-44s %6s %6s  %s" net before after joined]
foreach net $tap_nets {
  set name [$net getName]
  set how "routed again whole on [join [wire_layers $net] {, }]"
  puts $report [format "%-44s %6d %6d  %s" $name [dict get $fanout_before $name] [fanout $net] $how]
}
close $report
set touched [open $flow_dir/eco_nets.txt w]
puts $touched "# Nets that the release 1.3 change added, joined or routed again"
foreach net $rerouted {
  if {![string match spare_g* [$net getName]]} {
    puts $touched [$net getName]
  }
}
close $touched

# DATABASE
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
