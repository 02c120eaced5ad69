read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS
if {$::env(MIN_ROUTING_LAYER) ne "Metal1" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal1 to Metal5"
}
if {$::env(CLOCK_TRUNK_LAYER) ne "TopMetal1"} {
  fail "core_clk trunk layer is $::env(CLOCK_TRUNK_LAYER), not TopMetal1"
}
if {abs($::env(CORE_UTILIZATION) - 0.56) > 1e-6} {
  fail "floorplan sized for utilization $::env(CORE_UTILIZATION), not 0.56"
}

# UTILIZATION
# Cells and macros over the core, within two points of 56% as placed. The clock tree, its repair
# and the ECO add cells after placement, so a database with the tree only reports the figure. The
# spare cells (spare_*) are held out of the target and given beside it: they are an addition for
# later metal-only changes, about 2% of the cells, and the die stays the one sized for 56%.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {$used / $core_area}]
set with_spares [format "%.1f%% with the spare cells" [expr {100 * ($used + $spare_area) / $core_area}]]
if {[$block findInst u_clock_spine] ne "NULL"} {
  puts [format "utilization %.1f%% with the clock tree, %s, not held to the placement target" \
    [expr {100 * $utilization}] $with_spares]
} else {
  puts [format "utilization %.1f%%, %s" [expr {100 * $utilization}] $with_spares]
  if {abs($utilization - 0.56) > 0.02} {
    fail [format "utilization %.1f%% is not within 2 points of 56%%" [expr {100 * $utilization}]]
  }
}

# MACROS
# Twelve macros in three rows of four: R0 north, MX west and R0 east across the middle, MX south
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}
set rows [dict create]
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer -decreasing [dict keys $rows]]
if {[llength $row_keys] != 3} {
  fail "macros stand in [llength $row_keys] rows, not 3"
}
set expected {{R0 R0 R0 R0} {MX MX R0 R0} {MX MX MX MX}}
set row_columns {}
foreach key $row_keys expected_row $expected {
  if {$key eq "" || $expected_row eq ""} {
    break
  }
  set row {}
  foreach inst [dict get $rows $key] {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 4} {
    fail "a macro row at y [um $key] holds [llength $row] macros, not 4"
    continue
  }
  set columns {}
  foreach item $row orient $expected_row {
    set inst [lindex $item 1]
    lappend columns [lindex $item 0]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], its row wants $orient"
    }
  }
  lappend row_columns $columns
}
if {[llength $row_columns] == 3} {
  set north [[lindex [dict get $rows [lindex $row_keys 0]] 0] getBBox]
  set south [[lindex [dict get $rows [lindex $row_keys end]] 0] getBBox]
  if {[$north yMax] != [$core yMax]} {
    fail "north macro row is not flush with the core's north edge"
  }
  if {[$south yMin] != [$core yMin]} {
    fail "south macro row is not flush with the core's south edge"
  }
  foreach columns [lrange $row_columns 1 end] {
    if {$columns ne [lindex $row_columns 0]} {
      fail "macro columns do not line up through the rows"
    }
  }
  set width [$north getDX]
  lassign [lindex $row_columns 0] c0 c1 c2 c3
  set spacings [list [um [expr {$c0 - [$core xMin]}]] [um [expr {$c1 - $c0 - $width}]] \
    [um [expr {$c2 - $c1 - $width}]] [um [expr {$c3 - $c2 - $width}]] [um [expr {[$core xMax] - $c3 - $width}]]]
  foreach spacing $spacings target {80 40 200 40 80} {
    if {abs($spacing - $target) > 1.0} {
      fail [format "macro channels are %s um, not 80 40 200 40 80" [lmap s $spacings {format %.2f $s}]]
      break
    }
  }
}

# KEEP-OUTS
# No cell in a macro's halo or in the gap inside a pair. Global placement is not yet legal at the
# macro edges, so a check of it (CHECK_GLOBAL) takes each cell's centre against macros and gaps.
set global [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)}]
set halo [expr {$global ? 0 : round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach columns $row_columns key $row_keys {
  if {[llength $row_columns] != 3} {
    break
  }
  foreach pair {0 2} {
    lappend keepouts [list [expr {[lindex $columns $pair] + $width}] $key \
      [lindex $columns [expr {$pair + 1}]] [expr {$key + [$north getDY]}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getName] eq "u_clock_root"} {
    continue
  }
  set box [$inst getBBox]
  if {$global} {
    set left [expr {([$box xMin] + [$box xMax]) / 2}]
    set right [expr {$left + 1}]
    set bottom [expr {([$box yMin] + [$box yMax]) / 2}]
    set top [expr {$bottom + 1}]
  } else {
    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] left right bottom top
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a macro keep-out"
      }
      break
    }
  }
}
set full_blockages 0
set partial_blockages 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    incr partial_blockages
  } else {
    incr full_blockages
  }
}
if {$full_blockages < 7} {
  fail "$full_blockages placement blockages, the six pair gaps and the centre channel beside the middle row need one each"
}
if {$partial_blockages != 2} {
  fail "$partial_blockages partial placement blockages, where each mouth of the centre channel needs one"
}

# PADS
# Each pad on its side of the pinout, supplies alternating by side
set die [$block getDieArea]
proc side_of {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  foreach {side distance} $distances {
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $side $distance]
    }
  }
  return [lindex $best 0]
}
set pinout {
  {u_pad_afe_ch[0-2]_d[0-4]} west
  {u_pad_afe_clk} west
  {u_pad_afe_ch[3-5]_d[0-4]} north
  {u_pad_lane[01]_d[0-7]} east
  {u_pad_lane[01]_clk} east
  {u_pad_out_clk} east
  {u_pad_lane2_*} south
  {u_pad_core_clk} south
  {u_pad_rst_n} south
  {u_pad_spi_*} south
  {u_pad_irq} south
  {u_pad_test_mode} south
  {u_pad_scan_en} south
  {u_pad_*_west*} west
  {u_pad_*_north*} north
  {u_pad_*_east*} east
  {u_pad_*_south*} south
}
set sides [dict create west {} north {} east {} south {}]
set pads 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pads
  set side [side_of $inst]
  set box [$inst getBBox]
  set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  dict lappend sides $side [list $along $name]
  set wanted ""
  foreach {pattern pattern_side} $pinout {
    if {[string match $pattern $name]} {
      set wanted $pattern_side
      break
    }
  }
  if {$wanted ne $side} {
    fail "$name is on the $side side, the pinout puts it $wanted"
  }
  if {$name eq "u_pad_core_clk"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
    if {abs($centre) > 60 * $dbu} {
      fail [format "core_clk pad is %.1f um from the middle of the south side" [um $centre]]
    }
  }
  if {[string match u_pad_lane2_* $name] && [$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
    fail "$name is in the west half of the south side"
  }
}
if {$pads != 88} {
  fail "$pads pads, not 88"
}
set supply_order {west {vdd vss vdd} north {vss vdd vss} east {vdd vss vdd} south {vss vdd vss}}
dict for {side list} $sides {
  set ordered [lmap item [lsort -integer -index 0 $list] {lindex $item 1}]
  set core_supplies [lmap name $ordered {expr {[regexp {^u_pad_(vdd|vss)_} $name -> kind] ? $kind : [continue]}}]
  if {$side in {west east}} {
    set core_supplies [lreverse $core_supplies]
  }
  if {$core_supplies ne [dict get $supply_order $side]} {
    fail "core supply pads on the $side side run $core_supplies"
  }
  foreach kind {iovdd iovss} {
    if {[llength [lsearch -all $ordered u_pad_${kind}_*]] != 1} {
      fail "the $side side needs one $kind pad"
    }
  }
  if {$side eq "west"} {
    set clock [lsearch $ordered u_pad_afe_clk]
    set neighbours [lrange $ordered [expr {$clock - 2}] [expr {$clock + 2}]]
    if {[llength [lsearch -all $neighbours u_pad_afe_ch0_*]] == 0} {
      fail "afe_clk is not next to channel 0's data pads"
    }
  }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; only the core_clk trunk uses TopMetal1. Routed nets are read
# shape by shape, a via by its upper layer, and globally routed nets by their guides.
set top_layers {TopMetal1 TopMetal2}
set trunk [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        } elseif {[$shape getTechVia] ne "NULL"} {
          dict set layers [[[$shape getTechVia] getTopLayer] getName] 1
        } else {
          dict set layers [[[$shape getVia] getTopLayer] getName] 1
        }
      }
    }
  }
  foreach guide [$net getGuides] {
    dict set layers [[$guide getLayer] getName] 1
  }
  foreach layer $top_layers {
    if {[dict exists $layers $layer] && !($layer eq "TopMetal1" && $net eq $trunk)} {
      fail "net [$net getName] is routed on $layer"
      break
    }
  }
}

# SCAN CHAINS
# Eight chains from afe_ch0_d[4:0] and afe_ch1_d[2:0] to lane0_d[7:0], one clock each
# Both walks are cached per net, since before the tree one clock net holds every flop
set clock_cache [dict create]
set source_cache [dict create]
proc clock_of {inst} {
  global clock_cache
  set net [[$inst findITerm CLK] getNet]
  set key [$net getId]
  if {[dict exists $clock_cache $key]} {
    return [dict get $clock_cache $key]
  }
  dict set clock_cache $key [clock_walk $net]
  return [dict get $clock_cache $key]
}
proc clock_walk {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none $inverted]
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* { return [list [$driver getName] $inverted] }
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$driver findITerm A] getNet] }
      sg13g2_buf_* { set net [[$driver findITerm A] getNet] }
      sg13g2_*lgcp_* { set net [[$driver findITerm CLK] getNet] }
      default { return [list $master $inverted] }
    }
  }
}
# The next element of a chain on a net, through the buffers and hold delay cells that repair put in
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "A1" && [string match u_scan_out_mux_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
# The net a pin reads, back through the buffers that repair put in
proc source_net {iterm} {
  global source_cache
  set key [[$iterm getNet] getId]
  if {![dict exists $source_cache $key]} {
    dict set source_cache $key [source_walk [$iterm getNet]]
  }
  return [dict get $source_cache $key]
}
proc source_walk {net} {
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
# Spare flops stay out of the chains: their inputs are tied for a later metal-only change
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set chained 0
set clock_count [dict create]
set scan_ins {afe_ch0_d0 afe_ch0_d1 afe_ch0_d2 afe_ch0_d3 afe_ch0_d4 afe_ch1_d0 afe_ch1_d1 afe_ch1_d2}
foreach scan_in $scan_ins index {0 1 2 3 4 5 6 7} {
  set net [[[$block findInst u_pad_$scan_in] findITerm p2c] getNet]
  set clocks {}
  set rising_seen 0
  set last ""
  set length 0
  while {1} {
    set load [scan_load $net]
    if {$load eq ""} {
      fail "chain from $scan_in ends without reaching a scan output"
      break
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "A1"} {
      # The lane delay cells stand between the multiplexer and the pad. Repair after global
      # routing swaps some of them for buffers.
      set pad_net [[$inst findITerm X] getNet]
      set out ""
      while {$out eq ""} {
        set next ""
        foreach iterm [$pad_net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[[$iterm getMTerm] getName] eq "c2p"} {
            set out [[$iterm getInst] getName]
          } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
          }
        }
        if {$out ne "" || $next eq ""} {
          break
        }
        set pad_net $next
      }
      if {$out ne "u_pad_lane0_d$index"} {
        fail "chain from $scan_in leaves at $out, not u_pad_lane0_d$index"
      }
      if {[source_net [$inst findITerm S]] ne $test_mode} {
        fail "scan output multiplexer [$inst getName] is not selected by test_mode"
      }
      break
    }
    incr length
    if {[source_net [$inst findITerm SCE]] ne $scan_enable} {
      fail "[$inst getName] takes its scan enable from elsewhere"
    }
    lassign [clock_of $inst] clock inverted
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {$inverted && $rising_seen} {
      fail "falling-edge flop [$inst getName] follows a rising-edge flop in the chain from $scan_in"
    }
    set rising_seen [expr {$rising_seen || !$inverted}]
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  incr chained $length
  if {[llength $clocks] != 1} {
    fail "chain from $scan_in mixes clocks: $clocks"
  }
  dict incr clock_count [lindex $clocks 0]
  if {$last ne "" && [regexp {\.meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
    fail "chain from $scan_in ends on synchronizer stage [$last getName]"
  }
  puts "chain $scan_in: $length flops on $clocks"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
foreach {pad count} {u_pad_core_clk 6 u_pad_afe_clk 1 u_pad_out_clk 1} {
  if {![dict exists $clock_count $pad] || [dict get $clock_count $pad] != $count} {
    fail "the clock of $pad should have $count chains"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passes"
