# CLOCK BALANCE
# Before routing the estimates miss the routed arrivals by up to 0.25 ns a tree (r17), too much to
# balance there. On the extraction of the routed database, at slow, each unit's registers get a mean
# arrival: a unit is a clock gate's registers, or the ungated registers below one buffer of the
# register trees' level CLOCK_BALANCE_LEVEL (the level above the leaves in the clocking plan). The
# target is the mean of the two halves, so that neither half is padded to the later one. Each unit's
# first tree buffer takes the size of CLOCK_BALANCE_SIZES that brings its mean nearest the target; a
# unit still earlier than the target by at least half a CLOCK_BALANCE_STEP_NS then gets one delay
# element of CLOCK_BALANCE_DELAYS in front of its root pin, the element and the size chosen
# together. Resizing leaves the wires as they are, so the timer gives each size's arrivals on the
# extracted wires. The new elements' wires are not extracted yet, so the second ECO round resizes
# again on its own extraction. Spare flops belong to no unit.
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
    if {[string match "clock_*_level$::env(CLOCK_BALANCE_LEVEL)_buffer_*" $name]} {
      set unit [list $name [$inst findITerm A]]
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
# Units of ungated registers by half: the plan's subtrees and any registers left on a half's tree
# above them
proc ungated_units {half} {
  lmap name [dict keys $::units] {
    expr {[string match "clock_${half}_level*" $name] || $name eq "$half register tree" ? $name : [continue]}
  }
}
foreach half {north south} {
  if {![llength [ungated_units $half]]} {
    error "clock balance: no ungated registers on the $half register tree"
  }
}
# The unit's first tree buffer: the one buffer that its root pin's instance drives, or for a half's
# register tree the buffer whose input is the root pin
proc first_buffer {name root_inst} {
  if {[string match *register* $name] || [string match clock_*_level* $name]} {
    return $root_inst
  }
  set output [expr {[$root_inst findITerm X] ne "NULL" ? [$root_inst findITerm X] : [$root_inst findITerm GCLK]}]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[lindex $loads 0] getInst]
    }
  }
  return ""
}

set means [dict map {name pins} $units {unit_mean $pins}]

# HALVES FIRST
# The first buffers of the two register trees take the pair of sizes, of CLOCK_BALANCE_SIZES or
# their own cells, that brings the halves' register trees nearest each other, and the target is
# then their mean. In r33 the tree stage had given the south half's level buffer a dlygate4sd1 on
# placement estimates; on the routed extraction that put the south register tree 0.279 ns after
# the north one, a target midway would have padded both halves by 0.14 ns, and with a buf_2 the
# two trees came within 0.046 ns.
set half_pins {}
set half_first {}
foreach half {north south} {
  lappend half_pins [concat {*}[lmap name [ungated_units $half] {dict get $units $name}]]
  set root_output [[$balance_block findInst u_clock_spine_$half] findITerm X]
  set first [lmap iterm [[$root_output getNet] getITerms] {
    expr {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $first] != 1} {
    error "clock balance: u_clock_spine_$half drives [llength $first] tree buffers, not one"
  }
  lappend half_first [lindex $first 0]
}
set half_start [lmap pins $half_pins {unit_mean $pins}]
set half_cells {}
foreach first $half_first {
  lappend half_cells [lsort -unique [concat [list [[$first getMaster] getName]] $::env(CLOCK_BALANCE_SIZES)]]
}
set half_best {}
foreach north_cell [lindex $half_cells 0] {
  replace_cell [get_cells [[lindex $half_first 0] getName]] $north_cell
  foreach south_cell [lindex $half_cells 1] {
    replace_cell [get_cells [[lindex $half_first 1] getName]] $south_cell
    set north_mean [unit_mean [lindex $half_pins 0]]
    set south_mean [unit_mean [lindex $half_pins 1]]
    set distance [expr {abs($north_mean - $south_mean)}]
    if {![llength $half_best] || $distance < [lindex $half_best 0]} {
      set half_best [list $distance $north_cell $south_cell $north_mean $south_mean]
    }
  }
}
lassign $half_best distance north_cell south_cell north_mean south_mean
replace_cell [get_cells [[lindex $half_first 0] getName]] $north_cell
replace_cell [get_cells [[lindex $half_first 1] getName]] $south_cell
set target [expr {($north_mean + $south_mean) / 2.0}]
puts [format "clock balance: register trees at the start %.3f ns north, %.3f ns south; %s %s and %s %s give %.3f and %.3f ns" \
  [lindex $half_start 0] [lindex $half_start 1] \
  [[lindex $half_first 0] getName] $north_cell [[lindex $half_first 1] getName] $south_cell $north_mean $south_mean]
puts [format "clock balance: %d units, target %.3f ns at slow (the mean of the halves' register trees)" [dict size $units] $target]

# UNITS IN ORDER
# The ungated units come first and the clock gates' units after them, each measured on the netlist
# as it then stands. In r33 each unit's offset
# came from the means taken before any change: the north register tree got a dlygate4sd1 and its
# gates, already moved with it, got their own buf_2 on top, and the north half ended 0.142 ns after
# the south one.
set order {}
foreach name [dict keys $units] {
  if {[string match *register* $name] || [string match clock_*_level* $name]} {
    set order [linsert $order 0 $name]
  } else {
    lappend order $name
  }
}

# The size of the first buffer that brings the unit's mean nearest the target, given as a list of
# distance, cell and mean; the buffer is left at that size
proc best_size {first pins target} {
  set mean [unit_mean $pins]
  if {$first eq ""} {
    return [list [expr {abs($target - $mean)}] "" $mean]
  }
  set original [[$first getMaster] getName]
  set best [list [expr {abs($target - $mean)}] $original $mean]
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
  return $best
}

# SIZES AND DELAY ELEMENTS
# Each unit's first buffer first takes the size nearest the target. A unit still early by at least
# half a step then gets one delay element in front of its root pin, and the element's cell and the
# buffer's size are chosen together. The second ECO round (flow/eco_hold.tcl) sets
# clock_balance_sizes_only and resizes alone, on the extraction of the first round's wires.
set balance_buffers 0
set resized 0
set elements [dict create]
set balance_after [dict create]
set balance_before [dict create]
foreach name $order {
  set pins [dict get $units $name]
  set root [dict get $roots $name]
  set first [first_buffer $name [$root getInst]]
  set original [expr {$first eq "" ? "" : [[$first getMaster] getName]}]
  dict set balance_before $name [unit_mean $pins]
  set best [best_size $first $pins $target]
  if {![info exists ::clock_balance_sizes_only] && $target - [lindex $best 2] >= $balance_step / 2.0} {
    set root_pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
    lassign [$root getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BALANCE_DELAYS) 0] -load_pins $root_pin \
      -location [list [expr {$x / double($balance_dbu)}] [expr {$y / double($balance_dbu)}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance_net
    set element [[[$root getNet] getFirstOutput] getInst]
    [$root getNet] setSigType CLOCK
    set joint {}
    foreach cell $::env(CLOCK_BALANCE_DELAYS) {
      replace_cell [get_cells [$element getName]] $cell
      set option [best_size $first $pins $target]
      if {![llength $joint] || [lindex $option 0] < [lindex $joint 0]} {
        set joint [concat $option [list $cell]]
      }
    }
    replace_cell [get_cells [$element getName]] [lindex $joint 3]
    if {$first ne ""} {
      replace_cell [get_cells [$first getName]] [lindex $joint 1]
    }
    set best [lrange $joint 0 2]
    dict set elements $name [lindex $joint 3]
    incr balance_buffers
  }
  if {$first ne "" && [lindex $best 1] ne $original} {
    incr resized
  }
  dict set balance_after $name [lindex $best 2]
  puts [format "clock balance: %-62s %5d registers, mean %.3f ns (%.3f ns at the start), %s, %s %s, mean %.3f ns" $name \
    [llength $pins] [dict get $balance_before $name] [dict get $means $name] \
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
