read_liberty $::env(STDCELL_LIB_SLOW)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Workload figures: the func SDC's core_clk period, the nominal supply, 1.25 x the current
set period_ns 9.259
set supply_v 1.2
set scale 1.25
set derating $::env(EM_DERATING)
set length_limit $::env(CLOCK_TRUNK_MAX)

# LEF CURRENT LIMITS
# mA per um of width on metal, mA per cut on via layers (see the EM check)
set limits [dict create]
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set limits $layer $value
  }
}
close $lef

# TRUNK NET
set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  puts "trunk: FAIL no u_pad_core_clk in $::env(CHECK_ODB)"
  exit 1
}
set trunk [[$pad findITerm p2c] getNet]
set wire [$trunk getWire]
if {$wire eq "NULL"} {
  puts "trunk: FAIL [$trunk getName] is not routed in $::env(CHECK_ODB)"
  exit 1
}
set load_pf 0.0
foreach iterm [$trunk getITerms] {
  if {[$iterm getInst] eq $pad} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    fail "[[$iterm getInst] getName] ([$master getName]) on the trunk is no buffer of the first tier"
  }
  set port [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
  set load_pf [expr {$load_pf + [get_property $port capacitance]}]
}

# VIA STACKS
# A via belongs to the stack of the pin that it lies within 5 um of. Each end's stack runs from
# its pin's top layer to TopMetal1, and a via anywhere else forms a stack of its own.
set ends [dict create "pad end" [$pad findITerm p2c] "buffer end" [[$block findInst u_clock_root] findITerm A]]
proc stack_of {x y} {
  dict for {end iterm} $::ends {
    set box [$iterm getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {hypot($dx, $dy) <= 5.0 * $::dbu} {
      return $end
    }
  }
  return [format "stack at (%.2f, %.2f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set stacks [dict create]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
dict for {end iterm} $ends {
  set pin_level 0
  foreach shape [$iterm getGeometries] {
    set pin_level [expr {max($pin_level, [[lindex $shape 0] getRoutingLevel])}]
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $pin_level &&
        [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
      dict set stacks $end [$layer getName] 0
    }
  }
}

# SHAPES
# Each segment's width is its narrow side, its length the long side less the width
set lengths [dict create]
set capacitance_pf 0.0
set narrowest_ma inf
set narrowest ""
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
      set cuts 0
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut_layer [[$box getTechLayer] getName]
        }
      }
      set stack [stack_of [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      if {![dict exists $stacks $stack $cut_layer]} {
        dict set stacks $stack $cut_layer 0
      }
      dict set stacks $stack $cut_layer [expr {[dict get $stacks $stack $cut_layer] + $cuts}]
      continue
    }
    set layer [$shape getTechLayer]
    set name [$layer getName]
    set width [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}]
    set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu) - $width}]
    if {![dict exists $lengths $name]} {
      dict set lengths $name 0.0
    }
    dict set lengths $name [expr {[dict get $lengths $name] + $length}]
    set minimum [expr {[$layer getMinWidth] / double($dbu)}]
    if {$name in {Metal5 TopMetal1} && $width < 2 * $minimum - 1e-6} {
      fail [format "%s segment of %.1f um is %.2f um wide, under twice the minimum of %.2f um" \
        $name $length $width $minimum]
    }

    # Area and both edges from the LEF, doubled for coupling to neighbours that the LEF leaves out
    set per_um [expr {2 * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
    set capacitance_pf [expr {$capacitance_pf + $per_um * $length}]
    set allowed [expr {$derating * [dict get $limits $name] * $width}]
    if {$allowed < $narrowest_ma} {
      set narrowest_ma $allowed
      set narrowest [format "%s at %.2f um" $name $width]
    }
  }
}

# CUTS PER LEVEL
# Every via level of a stack needs two cuts. The cuts of one level share its current.
dict for {stack levels} $stacks {
  puts "trunk cuts, $stack: [join [lmap {level cuts} $levels {format "%s %d" $level $cuts}] ", "]"
  dict for {level cuts} $levels {
    set noun [expr {$cuts == 1 ? "cut" : "cuts"}]
    if {$cuts < 2} {
      fail "$level at the $stack has $cuts $noun, under two"
    }
    set allowed [expr {$derating * [dict get $limits $level] * $cuts}]
    if {$allowed < $narrowest_ma} {
      set narrowest_ma $allowed
      set narrowest "$cuts $level $noun at the $stack"
    }
  }
}

# LENGTH
set total 0.0
set lower 0.0
dict for {name length} $lengths {
  set total [expr {$total + $length}]
  if {$name ni {Metal5 TopMetal1}} {
    set lower [expr {$lower + $length}]
  }
}
if {![dict exists $lengths TopMetal1]} {
  fail "the trunk has no wire on TopMetal1"
}
if {$total > $length_limit} {
  fail [format "the trunk is %.1f um long, over %s um" $total $length_limit]
}
# Metal1 to Metal4 only reach the pins, so more than 10 um there means the trunk ran low
if {$lower > 10.0} {
  fail [format "%.1f um of the trunk lies below Metal5" $lower]
}

# CHARGING CURRENT
set total_pf [expr {$capacitance_pf + $load_pf}]
set current_ma [expr {$scale * $total_pf * 1e-12 * $supply_v / ($period_ns * 1e-9) * 1e3}]
if {$current_ma > $narrowest_ma} {
  fail [format "charging current %.4f mA over the %.4f mA of %s" $current_ma $narrowest_ma $narrowest]
}

set figures [format "%.1f um (%s), %.3f pF, C V f %.4f mA at %g x against %.3f mA (%s)" $total \
  [join [lmap {name length} $lengths {format "%s %.1f" $name $length}] ", "] $total_pf $current_ma $scale \
  $narrowest_ma $narrowest]
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "trunk: FAIL [llength $failures] missed; $figures"
  exit 1
}
puts "trunk: PASS $figures"
