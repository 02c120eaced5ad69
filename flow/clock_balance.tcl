# CLOCK BALANCE
# The tree builder balances each clock net's tree on its own: each half's register tree, and each
# clock gate's tree below the gate. Before routing the estimates miss the routed arrivals by up to
# 0.25 ns a tree (r17), too much to balance there. On the extraction of the routed database, at
# slow, each unit's registers get a mean arrival: a unit is a clock gate's registers, or a half's
# ungated registers. The target is the mean of the two halves' register trees, so that neither
# half is padded to the later one. A unit earlier than the target by at least half a
# CLOCK_BALANCE_STEP_NS gets one delay element in front of its root pin, the cell of
# CLOCK_BALANCE_DELAYS that brings its mean nearest the target; then the first tree buffer of the
# unit, where it has one, takes the size of CLOCK_BALANCE_SIZES that does. Resizing leaves the
# wires as they are, so the timer gives each size's arrivals on the extracted wires. The new
# elements' wires are not extracted yet, so the second ECO round resizes again on its own
# extraction. Spare flops belong to no unit.
source /opt/signoff/sdc.tcl
set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDefUnits]
set balance_step $::env(CLOCK_BALANCE_STEP_NS)

# Unit of each register clock pin, by walking up its clock nets to a clock gate or a half's root
set unit_of_net [dict create]
proc balance_unit {iterm} {
  set net [$iterm getNet]
  set below $iterm
  set path {}
  while {1} {
    if {[dict exists $::unit_of_net [$net getName]]} {
      set unit [dict get $::unit_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set unit ""
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set unit [list $name [$inst findITerm CLK]]
      break
    }
    if {$name in {u_clock_spine_north u_clock_spine_south}} {
      set unit [list "[string range $name 14 end] register tree" $below]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set unit ""
      break
    }
    set below $input
    set net [$input getNet]
  }
  foreach name $path {
    dict set ::unit_of_net $name $unit
  }
  return $unit
}

# Mean arrival at slow of a unit's register clock pins, on the present netlist
# An incremental timing update after each change, quick next to a whole one
proc unit_mean {pins} {
  sta::find_timing_cmd 0
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    set total [expr {$total + [sta::time_sta_ui [dict get $times core_clk slow]]}]
  }
  expr {$total / [llength $pins]}
}

set units [dict create]
set roots [dict create]
lassign [::clock_arrival::measure core_clk] balance_clock balance_pins balance_means
dict for {pin corners} $balance_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {[string match spare_* [[$iterm getInst] getName]]} {
    continue
  }
  set unit [balance_unit $iterm]
  if {$unit eq ""} {
    continue
  }
  lassign $unit name root
  dict lappend units $name [get_pins $pin]
  dict set roots $name $root
}
foreach half {north south} {
  if {![dict exists $units "$half register tree"]} {
    error "clock balance: no registers on the $half register tree"
  }
}
set means [dict map {name pins} $units {unit_mean $pins}]
set target [expr {([dict get $means "north register tree"] + [dict get $means "south register tree"]) / 2.0}]
puts [format "clock balance: %d units, target %.3f ns at slow (the mean of the halves' register trees)" [dict size $units] $target]

# BUFFERS
# The second ECO round (flow/eco_hold.tcl) sets clock_balance_sizes_only and resizes alone, on the
# extraction of the first round's wires
set balance_buffers 0
set elements [dict create]
dict for {name pins} $units {
  set offset [expr {$target - [dict get $means $name]}]
  set count [expr {$offset >= $balance_step / 2.0 ? 1 : 0}]
  if {[info exists ::clock_balance_sizes_only]} {
    set count 0
  }
  set root [dict get $roots $name]
  set root_pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
  lassign [$root getAvgXY] found x y
  if {$count} {
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BALANCE_DELAYS) 0] -load_pins $root_pin \
      -location [list [expr {$x / double($balance_dbu)}] [expr {$y / double($balance_dbu)}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance
    set element [[[$root getNet] getFirstOutput] getInst]
    [$root getNet] setSigType CLOCK
    set best [list [expr {abs($target - [unit_mean $pins])}] [lindex $::env(CLOCK_BALANCE_DELAYS) 0]]
    foreach cell [lrange $::env(CLOCK_BALANCE_DELAYS) 1 end] {
      replace_cell [get_cells [$element getName]] $cell
      set mean [unit_mean $pins]
      if {abs($target - $mean) < [lindex $best 0]} {
        set best [list [expr {abs($target - $mean)}] $cell]
      }
    }
    replace_cell [get_cells [$element getName]] [lindex $best 1]
    dict set elements $name [lindex $best 1]
    incr balance_buffers
  }
  dict set counts $name $count
}

# SIZES
# The unit's first tree buffer: the one buffer that its root pin's instance drives
set resized 0
set balance_after [dict create]
dict for {name pins} $units {
  set root_inst [[dict get $roots $name] getInst]
  set output [expr {[$root_inst findITerm X] ne "NULL" ? [$root_inst findITerm X] : [$root_inst findITerm GCLK]}]
  set first ""
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set first [[lindex $loads 0] getInst]
    }
  }
  if {[string match *register* $name]} {
    set first $root_inst
  }
  set unit_before [unit_mean $pins]
  set best [list [expr {abs($target - $unit_before)}] "" $unit_before]
  if {$first ne ""} {
    set original [[$first getMaster] getName]
    lset best 1 $original
    foreach size $::env(CLOCK_BALANCE_SIZES) {
      if {$size eq $original} {
        continue
      }
      replace_cell [get_cells [$first getName]] $size
      set mean [unit_mean $pins]
      if {abs($target - $mean) < [lindex $best 0]} {
        set best [list [expr {abs($target - $mean)}] $size $mean]
      }
    }
    replace_cell [get_cells [$first getName]] [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      incr resized
    }
  }
  dict set balance_after $name [lindex $best 2]
  puts [format "clock balance: %-62s %5d registers, mean %.3f ns, %s, %s %s, mean %.3f ns" $name \
    [llength $pins] [dict get $means $name] \
    [expr {[dict exists $elements $name] ? [dict get $elements $name] : "no delay element"}] \
    [expr {$first eq "" ? "no first buffer" : [$first getName]}] [lindex $best 1] [lindex $best 2]]
}

# HALVES
# Each unit's half, from its root pin up to a half's root buffer
proc unit_half {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getName] in {u_clock_spine_north u_clock_spine_south}} {
      return [string range [$inst getName] 14 end]
    }
    set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "clock balance: [[$iterm getInst] getName] reaches neither half's root"
}
foreach half {north south} {
  dict set weighted $half [list 0.0 0.0 0]
}
dict for {name pins} $units {
  set half [unit_half [dict get $roots $name]]
  lassign [dict get $weighted $half] sum_before sum_after count
  set count_unit [llength $pins]
  dict set weighted $half [list [expr {$sum_before + $count_unit * [dict get $means $name]}] \
    [expr {$sum_after + $count_unit * [dict get $balance_after $name]}] [expr {$count + $count_unit}]]
}
foreach half {north south} {
  lassign [dict get $weighted $half] sum_before sum_after count
  puts [format "clock balance: %s half, %d registers, mean %.3f ns before, %.3f ns after (new wires not extracted)" \
    $half $count [expr {$sum_before / $count}] [expr {$sum_after / $count}]]
}
puts "clock balance: $balance_buffers delay elements, $resized first buffers resized"
