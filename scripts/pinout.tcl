read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output $::env(PINOUT_RST)
file delete $output
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Micrometres with no trailing zeros
proc um {value} {
  return [string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .]
}

# PAD PLAN
# Side, pad cell and direction of every signal port, and the supply pads of each side
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set signal_plan [dict create]
foreach {side cell direction ports} [list \
  west sg13g2_IOPadIn in [concat [bus afe_ch0_d 5] [bus afe_ch1_d 5] [bus afe_ch2_d 5] afe_clk] \
  north sg13g2_IOPadIn in [concat [bus afe_ch3_d 5] [bus afe_ch4_d 5] [bus afe_ch5_d 5]] \
  east sg13g2_IOPadOut16mA out [concat [bus lane0_d 8] lane0_clk [bus lane1_d 8] lane1_clk] \
  east sg13g2_IOPadIn in out_clk \
  south sg13g2_IOPadOut16mA out [concat [bus lane2_d 8] lane2_clk] \
  south sg13g2_IOPadIn in {core_clk rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en} \
  south sg13g2_IOPadOut4mA out {spi_miso irq}] {
  foreach port $ports {
    dict set signal_plan $port [list $side $cell $direction]
  }
}
set signal_cells [lsort -unique [lmap entry [dict values $signal_plan] {lindex $entry 1}]]
set supply_cells {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set supply_plan {
  west {VDD 2 VSS 1 IOVDD 1 IOVSS 1}
  north {VDD 1 VSS 2 IOVDD 1 IOVSS 1}
  east {VDD 2 VSS 1 IOVDD 1 IOVSS 1}
  south {VDD 1 VSS 2 IOVDD 1 IOVSS 1}
}
set pad_total 88
set signal_total 68
set core_supply_per_side 3

# PADS AND BOND PADS
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {[string match bondpad_* [$master getName]]} {
    lappend bond_pads $inst
  }
}

# SIDES
# A pad belongs to the die edge nearest its centre, and every pad of a side stands on one row
set die [$block getDieArea]
set outer_edges [dict create]
set pad_side [dict create]
foreach inst $pads {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list \
    [list west [expr {$x - [$die xMin]}] [$box xMin]] \
    [list east [expr {[$die xMax] - $x}] [$box xMax]] \
    [list south [expr {$y - [$die yMin]}] [$box yMin]] \
    [list north [expr {[$die yMax] - $y}] [$box yMax]]]
  lassign [lindex [lsort -integer -index 1 $edges] 0] side distance outer
  dict set pad_side $inst $side
  dict lappend outer_edges $side $outer
}
dict for {side outers} $outer_edges {
  if {[llength [lsort -unique $outers]] != 1} {
    fail "the $side pads stand on more than one row, outer edges at [lmap outer [lsort -unique $outers] {um $outer}] um"
  }
}

# PORTS OF THE PADS
# A pad's port is the one on its bond pad's net, and one pin of that port lies on the bond pad
set rows {}
set pads_of_port [dict create]
set pads_of_pin [dict create]
set side_count [dict create]
set signal_count 0
foreach inst $pads {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set side [dict get $pad_side $inst]
  set box [$inst getBBox]
  set bonds {}
  foreach bond $bond_pads {
    set bond_box [$bond getBBox]
    if {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin] &&
        [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]} {
      lappend bonds $bond
    }
  }
  if {[llength $bonds] != 1} {
    fail "$name has [llength $bonds] bond pads"
    continue
  }
  set bond_box [[lindex $bonds 0] getBBox]
  set bond_pin [[lindex $bonds 0] findITerm pad]
  set net [expr {$bond_pin eq "NULL" ? "NULL" : [$bond_pin getNet]}]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    fail "the bond pad of $name is on no single port"
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  set port [$bterm getName]
  dict lappend pads_of_port $port $name

  set pins 0
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$x > [$bond_box xMin] && $x < [$bond_box xMax] && $y > [$bond_box yMin] && $y < [$bond_box yMax]} {
        dict lappend pads_of_pin $bpin $name
        incr pins
        break
      }
    }
  }
  if {$pins != 1} {
    fail "$name has $pins pins of $port on its bond pad"
  }

  if {[dict exists $supply_cells $cell]} {
    if {$port ne [dict get $supply_cells $cell]} {
      fail "$name ($cell) carries $port"
    }
    dict incr side_count "$side [dict get $supply_cells $cell]"
    set direction [string tolower [$bterm getSigType]]
  } elseif {$cell in $signal_cells} {
    incr signal_count
    set pad_net [[$inst findITerm pad] getNet]
    if {$pad_net ne $net} {
      fail "$name has its pad pin and its bond pad on different nets"
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    if {![dict exists $signal_plan $port]} {
      fail "$name carries $port, which the pad plan does not have"
    } else {
      lassign [dict get $signal_plan $port] plan_side plan_cell plan_direction
      if {$side ne $plan_side} {
        fail "$port is on the $side side, the plan has it on the $plan_side side"
      }
      if {$cell ne $plan_cell} {
        fail "$port uses $cell, the plan has $plan_cell"
      }
      if {$direction ne $plan_direction} {
        fail "$port has direction $direction, the plan $plan_direction"
      }
    }
  } else {
    fail "$name is a $cell, which the pad plan does not use"
    continue
  }

  # Each side is counted counter-clockwise, seen from above, from the corner where it starts
  set along [dict get {west yMax south xMin east yMin north xMax} $side]
  set along [expr {[dict get {west -1 south 1 east 1 north -1} $side] * [$box $along]}]
  set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
  set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
  lappend rows [list [lsearch {west south east north} $side] $along $side $cell $port $direction [um $x] [um $y]]
}

# COUNTS
if {[llength $pads] != $pad_total} {
  fail "the ring has [llength $pads] pads, the plan $pad_total"
}
if {$signal_count != $signal_total} {
  fail "the ring has $signal_count signal pads, the plan $signal_total"
}
dict for {side supplies} $supply_plan {
  dict for {supply count} $supplies {
    set found [expr {[dict exists $side_count "$side $supply"] ? [dict get $side_count "$side $supply"] : 0}]
    if {$found != $count} {
      fail "the $side side has $found $supply pads, the plan $count"
    }
  }
  set core 0
  foreach supply {VDD VSS} {
    if {[dict exists $side_count "$side $supply"]} {
      incr core [dict get $side_count "$side $supply"]
    }
  }
  if {$core != $core_supply_per_side} {
    fail "the $side side has $core core supply pads, the plan $core_supply_per_side"
  }
}

# PORTS ON PADS
# A signal port has one pad. A supply port has one pin on each of its pads.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set on [expr {[dict exists $pads_of_port $port] ? [llength [dict get $pads_of_port $port]] : 0}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$port ni [dict values $supply_cells]} {
      fail "supply port $port is not in the pad plan"
    }
    if {$on != [llength [$bterm getBPins]]} {
      fail "supply port $port has [llength [$bterm getBPins]] pins on $on pads"
    }
  } elseif {$on != 1} {
    fail "port $port is on $on pads"
  }
  foreach bpin [$bterm getBPins] {
    if {![dict exists $pads_of_pin $bpin]} {
      fail "a pin of $port lies on no bond pad of its pads"
    } elseif {[llength [dict get $pads_of_pin $bpin]] > 1} {
      fail "a pin of $port lies on [join [dict get $pads_of_pin $bpin] { and }]"
    }
  }
}
foreach port [dict keys $signal_plan] {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "$port of the pad plan is no port of the design"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "pinout: FAIL [llength $failures] mismatches against the pad plan"
  exit 1
}

# TABLE
set header {Side Order {Pad cell} {Signal or supply} Direction {x (um)} {y (um)}}
set table [list $header]
set last_side ""
# Ring order, since lsort is stable
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row rank along side cell port direction x y
  if {$side ne $last_side} {
    set order 0
    set last_side $side
  }
  incr order
  lappend table [list $side $order "``$cell``" "``$port``" $direction $x $y]
}
set widths [lmap column $header {string length $column}]
foreach line $table {
  set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set file [open $output w]
puts $file ".. Generated by scripts/pinout.tcl from the routed database. Not to be edited by hand."
puts $file ""
puts $file ".. table:: Pads of the [um [$die dx]] x [um [$die dy]] um die at their bond pad centres"
puts $file ""
puts $file "   $rule"
foreach line $table {
  puts $file "   [string trimright [join [lmap width $widths cell $line {format %-*s $width $cell}] {  }]]"
  if {$line eq $header} {
    puts $file "   $rule"
  }
}
puts $file "   $rule"
close $file
puts "pinout: PASS $signal_count signal and [expr {[llength $pads] - $signal_count}] supply pads match the pad plan, table in $output"
