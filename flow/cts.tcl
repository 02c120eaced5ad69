set stage_corners $::env(CORNERS)
source flow/common.tcl
load_checkpoint 3_place
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height 3.78

# SPARE FLOPS
# The tree builder stops at a dont_touch sink, so the spare flops are freed until it has run
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
    lappend spare_flops [$inst getName]
  }
}
set site_width 0.48

proc move_loads {from to keep} {
  foreach load [$from getITerms] {
    if {[$load getInst] ni $keep && [$load isInputSignal]} {
      $load disconnect
      $load connect $to
    }
  }
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / (0.48 * $dbu)) * round(0.48 * $dbu)}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / (3.78 * $dbu)) * round(3.78 * $dbu)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# MACRO ROWS
# The centre channel beside the middle row is kept free of cells for the wires that cross the row,
# so the clock buffers of the core centre stand just south of it
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
if {[dict size $rows] != 3} {
  error "expected three macro rows, found [dict size $rows]"
}
set middle_box [[lindex [dict get $rows [lindex [lsort -integer [dict keys $rows]] 1]] 0] getBBox]
set clearance [expr {round(($::env(MACRO_HALO) + 5.0) * $dbu)}]
set north_y [expr {[$middle_box yMax] + $clearance}]
set south_y [expr {[$middle_box yMin] - $clearance}]

# CLOCK SPINE
# A second buf_16 south of the middle row ends the spine that u_clock_root drives up the centre
# channel; the trees grow from there
set root [$block findInst u_clock_root]
set root_net [[$root findITerm X] getNet]
set spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set spine [odb::dbInst_create $block $spine_master u_clock_spine]
set spine_net [odb::dbNet_create $block core_clk_spine]
move_loads $root_net $spine_net [list $root]
[$spine findITerm A] connect $root_net
[$spine findITerm X] connect $spine_net
lassign [$root getLocation] root_x root_y
set centre_y [expr {$south_y - round(4 * $row_height * $dbu)}]
place_near $spine $root_x $centre_y

# MACRO CLOCK
# The line store macros hang on a tree of their own, built here and left out of the tree
# builder: a buf_16 south of u_clock_spine, on the same net from u_clock_root, drives the row
# buffers south of the middle row's centre line, and a buf_16 north of the channel's north end, on
# core_clk_spine, those north of it. The macros are so clocked about 1.2 ns ahead of the registers
# at slow, which covers their 0.85 ns input hold and shortens the read path. Until r33 one macro
# root at the channel's south end drove all four row buffers, and from r27 on global routing led
# that net 561 to 1,495 um round the middle row, as it did a two-pin net from there to the
# channel's north end (r32); core_clk_spine, a straight run up the channel, was never led round.
# Split in two, the macro nets still went 567 and 276 um round in a trial global route on r33's
# placement with this tree, both roots standing at the channel's mouths, where the spine, the half
# roots and about 2,700 cells in 400 by 160 um crowd the tracks; with each root 120 um farther
# from its mouth, along the spine's line, no macro net went more than 85 um round, and no clock
# net more than 265 um.
set macro_root_offset [expr {round(120 * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set macro_root [odb::dbInst_create $block $buffer_master u_clock_macro]
set macro_net [odb::dbNet_create $block core_clk_macro]
[$macro_root findITerm A] connect $root_net
[$macro_root findITerm X] connect $macro_net
place_near $macro_root [expr {$root_x + round(20 * $dbu)}] [expr {$centre_y - $macro_root_offset}]
set macro_root_north [odb::dbInst_create $block $buffer_master u_clock_macro_upper]
set macro_net_north [odb::dbNet_create $block core_clk_macro_upper]
[$macro_root_north findITerm A] connect $spine_net
[$macro_root_north findITerm X] connect $macro_net_north
place_near $macro_root_north [expr {$root_x + round(20 * $dbu)}] \
  [expr {$north_y + round(4 * $row_height * $dbu) + $macro_root_offset}]
set macro_centre [expr {([$middle_box yMin] + [$middle_box yMax]) / 2}]

# Each row buffer drives one buf_16 beside each macro pair, and that one the pair's four clock
# pins. A row buffer that drove all eight pins across the row gave the far pins 0.48 ns of slew
# at fast, against the macro's limit of 0.38 ns. The middle row's pairs face opposite ways, so
# each gets a row buffer of its own beside it, and no macro clock net crosses the row. A row
# buffer in the centre channel sent its one load 530 um along the row's edge, which global routing
# led up to 515 um further round.
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set macro_pins 0
set macro_nets [list $macro_net $macro_net_north]
set macro_buffers {u_clock_macro u_clock_macro_upper}
foreach row_y [lsort -integer [dict keys $rows]] name {south middle north} {
  set faces [dict create]
  foreach side {west east} {
    set pair_buffer [odb::dbInst_create $block $buffer_master u_clock_macro_${name}_$side]
    set pair_net [odb::dbNet_create $block core_clk_macro_${name}_$side]
    [$pair_buffer findITerm X] connect $pair_net
    lappend macro_nets $pair_net
    lappend macro_buffers u_clock_macro_${name}_$side
    set pin_x {}
    set pin_y {}
    foreach inst [dict get $rows $row_y] {
      set west [expr {[lindex [$inst getLocation] 0] < $core_centre_x}]
      if {$west != ($side eq "west")} {
        continue
      }
      foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $spine_net} {
          error "[$inst getName]/$pin is not on core_clk_spine but on [[$iterm getNet] getName]"
        }
        $iterm disconnect
        $iterm connect $pair_net
        lassign [$iterm getAvgXY] found x y
        lappend pin_x $x
        lappend pin_y $y
        incr macro_pins
      }
    }
    if {[llength $pin_x] != 4} {
      error "macro row $name has [expr {[llength $pin_x] / 2}] macros on its $side side, not 2"
    }
    set mean_x [expr {round([tcl::mathop::+ {*}$pin_x] / 4.0)}]
    set mean_y [expr {round([tcl::mathop::+ {*}$pin_y] / 4.0)}]
    place_near $pair_buffer $mean_x $mean_y
    set box [[lindex [dict get $rows $row_y] 0] getBBox]
    dict lappend faces [expr {$mean_y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}] \
      [list $pair_buffer $mean_x $mean_y]
  }
  foreach face [dict keys $faces] {
    set row_name [expr {[dict size $faces] == 1 ? $name : "${name}_$face"}]
    set row_buffer [odb::dbInst_create $block $buffer_master u_clock_macro_$row_name]
    set row_net [odb::dbNet_create $block core_clk_macro_$row_name]
    set group_mean_y [expr {[tcl::mathop::+ {*}[lmap pair [dict get $faces $face] {lindex $pair 2}]] / double([llength [dict get $faces $face]])}]
    [$row_buffer findITerm A] connect [expr {$group_mean_y > $macro_centre ? $macro_net_north : $macro_net}]
    [$row_buffer findITerm X] connect $row_net
    lappend macro_nets $row_net
    lappend macro_buffers u_clock_macro_$row_name
    set group_x {}
    set group_y {}
    foreach pair [dict get $faces $face] {
      [[lindex $pair 0] findITerm A] connect $row_net
      lappend group_x [lindex $pair 1]
      lappend group_y [lindex $pair 2]
    }
    place_near $row_buffer [expr {round([tcl::mathop::+ {*}$group_x] / double([llength $group_x]))}] \
      [expr {round([tcl::mathop::+ {*}$group_y] / double([llength $group_y]))}]
  }
}
puts "macro clock pins on the pair nets: $macro_pins"

# SPINE HALVES
# The middle macro row blocks Metal1 to Metal4 across the core. In run r14 the tree builder put
# branch buffers on the row's far edge from their sinks, and global routing led such nets round
# the row's ends, up to 2.7 mm for 300 um of pins. Each half of the core now gets a tree of
# its own, fed from a buffer at its end of the centre channel, so only the spine crosses the row.
set row_centre [expr {([$middle_box yMin] + [$middle_box yMax]) / 2}]
set half_nets [dict create]
set half_buffers {}
foreach half {north south} y [list $north_y $south_y] {
  set buffer [odb::dbInst_create $block $spine_master u_clock_spine_$half]
  set net [odb::dbNet_create $block core_clk_$half]
  [$buffer findITerm A] connect $spine_net
  [$buffer findITerm X] connect $net
  place_near $buffer $root_x $y
  dict set half_nets $half $net
  lappend half_buffers u_clock_spine_$half
}
set spine_loads {}
foreach load [$spine_net getITerms] {
  if {[$load isInputSignal] && [[$load getInst] getName] ni [concat $half_buffers u_clock_macro_upper]} {
    lappend spine_loads $load
  }
}
foreach load $spine_loads {
  lassign [$load getAvgXY] found x y
  $load disconnect
  $load connect [dict get $half_nets [expr {$y > $row_centre ? "north" : "south"}]]
}
puts "spine halves: [llength [[dict get $half_nets north] getITerms]] pins north, [llength [[dict get $half_nets south] getITerms]] south"

# PORT CLOCK POLARITIES
# Synthesis hangs the falling-edge flops of afe_clk and out_clk on one inverter among the pad net's
# loads, and the tree builder took it for a leaf: those flops came 1.3 ns after the rising ones, past
# the port skew limit. The pad now drives two roots side by side, a buffer for the rising loads and
# the inverter for the falling ones, so both trees start at the pad.
set port_clock_buffer [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set port_clock_inverter [[ord::get_db] findMaster $::env(CTS_ROOT_INVERTER)]
foreach {pad name} {u_pad_afe_clk afe u_pad_out_clk out} {
  set pad_pin [[$block findInst $pad] findITerm p2c]
  set pad_net [$pad_pin getNet]
  set inverters {}
  foreach load [$pad_net getITerms] {
    if {[[[$load getInst] getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}} {
      lappend inverters [$load getInst]
    }
  }
  if {[llength $inverters] != 1} {
    error "[$pad_net getName] drives [llength $inverters] inverters, not one"
  }
  set inverter [lindex $inverters 0]
  $inverter swapMaster $port_clock_inverter
  $inverter rename u_clock_${name}_fall
  set rise_buffer [odb::dbInst_create $block $port_clock_buffer u_clock_${name}_rise]
  set rise_net [odb::dbNet_create $block ${name}_clk_rise]
  move_loads $pad_net $rise_net [list $inverter]
  [$rise_buffer findITerm A] connect $pad_net
  [$rise_buffer findITerm X] connect $rise_net
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  set pad_x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - round(10 * $dbu))}]
  set pad_y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - round(10 * $dbu))}]
  place_near $rise_buffer $pad_x $pad_y
  place_near $inverter [expr {$pad_x + round(5 * $dbu)}] $pad_y
  puts "[$pad_net getName]: [llength [$rise_net getITerms]] pins on ${name}_clk_rise, [llength [[[$inverter findITerm Y] getNet] getITerms]] behind u_clock_${name}_fall"
}

unset_dont_touch [get_cells u_clock_root]
detailed_placement
foreach name [concat u_clock_root u_clock_spine $half_buffers $macro_buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}

# SUPPLIES
# global_connect passes over dont_touch cells, so the new buffers are connected first
global_connect
set_dont_touch [get_cells [concat u_clock_root u_clock_spine $half_buffers]]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# CLOCK NETS
# Every net that reaches a register or clock gate gets its own tree: the spine, each gated
# branch and the afe_clk and out_clk nets of either polarity. The macro nets are built above.
set clock_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ni $clock_nets} {
    lappend clock_nets $net
  }
}
set clock_net_names [lmap net $clock_nets {$net getName}]
puts "clock nets: [llength $clock_net_names]"

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves. With buf_16 throughout and a repeater every
# 100 um, the register tree was 17 buffers deep, so the tree uses buf_4 and buf_8 and longer runs.
clock_tree_synthesis -clk_nets [join $clock_net_names " "] -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none \
  {*}[expr {$::env(CTS_DUMMY_LOADS) ? "" : "-dont_use_dummy_load"}]

# Tree buffers left without a load go, and so up the tree while that leaves another without one.
# Dummy loads (clkload*) drive nothing by design and are not counted as loads here.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          !([string match clkbuf_* [$inst getName]] || [string match clock_leaf_buffer* [$inst getName]])} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    foreach inst $idle {
      set output [[$inst findITerm X] getNet]
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
    incr removed [llength $idle]
  }
}

# Registers of a clock pin's net by the number of buffers between them, from a start net
proc sinks_by_depth {net} {
  set depths {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend depths $depth
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $depths
}

# REGISTER TREES BY PLAN
# The tree builder's register tree over each half is a binary H-tree, nine or ten buffers deep above
# its leaves, with about four loads a buffer and dummy loads to even its branches. Its leaf buffers
# stay, and everything above them is rebuilt as the clocking plan derives it (specification, Clock
# tree plan): level by level from the leaves up, the units are grouped by position into groups of
# at most the level's entry of CLOCK_TREE_FANOUT, each below a buffer of the level's cell of
# CLOCK_TREE_CELLS at the group's centre, and the last level's one buffer hangs on the half's root.
# Registers that the tree builder hung directly on a branch join the nearest leaf with room first,
# so that every ungated register of a half sits at the same depth. A clock gate joins the units of the
# level at which its registers come as deep as the ungated ones: a gate that drives registers
# directly joins the leaf buffers, one with a level of buffers below it joins the level above, and
# so on. The port clock trees are left as built.
# Groups of at most size units, compact in space, by halving along the wider side
proc tree_groups {units size} {
  if {[llength $units] <= $size} {
    return [list $units]
  }
  set groups [expr {int(ceil([llength $units] / double($size)))}]
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $units]
  set first_groups [expr {$groups / 2}]
  set split [expr {int(round([llength $units] * $first_groups / double($groups)))}]
  concat [tree_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [tree_groups [lrange $sorted $split end] $size]
}

proc tree_is_register {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL" &&
        ![string match clkload* [$inst getName]]}
}

set plan_fanout $::env(CLOCK_TREE_FANOUT)
set plan_cells $::env(CLOCK_TREE_CELLS)
if {[llength $plan_cells] != [llength $plan_fanout]} {
  error "CLOCK_TREE_CELLS names [llength $plan_cells] cells for [llength $plan_fanout] levels of CLOCK_TREE_FANOUT"
}
foreach half {north south} {
  set root_net [[[$block findInst u_clock_spine_$half] findITerm X] getNet]

  # Leaves and the registers on branches
  set leaves {}
  set stray {}
  set dummies {}
  set gates {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[tree_is_register $iterm]} {
        incr registers
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        incr others
        lappend gates $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr others
        lappend queue [[$inst findITerm X] getNet]
      } else {
        incr others
      }
    }
    if {$registers && $net ne $root_net && !$others} {
      lappend leaves [$net getFirstOutput]
    } elseif {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [tree_is_register $iterm]} {
          lappend stray $iterm
        }
      }
    }
  }
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  set gate_units [dict create]
  foreach gate $gates {
    set inst [$gate getInst]
    set depths [sinks_by_depth [[$inst findITerm GCLK] getNet]]
    set below [expr {round([tcl::mathop::+ 0 {*}$depths] / double(max(1, [llength $depths])))}]
    $gate disconnect
    lassign [$inst getLocation] x y
    dict lappend gate_units [expr {min($below, [llength $plan_fanout])}] [list $gate $x $y]
  }

  # Registers on branches join the nearest leaf with room
  foreach iterm $stray {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      set net [$leaf getNet]
      if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      lassign [$leaf getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      error "register tree $half: no leaf with room for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
  }

  # Cut the leaves loose, and the tree builder's branches above them go
  foreach leaf $leaves {
    set input [[$leaf getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }

  # Levels from the leaves up
  set units [lmap leaf $leaves {
    set input [[$leaf getInst] findITerm A]
    lassign [[$leaf getInst] getLocation] x y
    list $input $x $y
  }]
  set level_counts [list [llength $units]]
  foreach size $plan_fanout cell $plan_cells {
    set master [[ord::get_db] findMaster $cell]
    set level [llength $level_counts]
    if {[dict exists $gate_units [expr {$level - 1}]]} {
      lappend units {*}[dict get $gate_units [expr {$level - 1}]]
    }
    set next {}
    set index 0
    foreach group [tree_groups $units $size] {
      set net [odb::dbNet_create $block clock_${half}_level${level}_$index]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master clock_${half}_level${level}_buffer_$index]
      foreach unit $group {
        [lindex $unit 0] connect $net
      }
      [$buffer findITerm X] connect $net
      set x [expr {round([tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap unit $group {lindex $unit 2}]] / double([llength $group]))}]
      place_near $buffer $x $y
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set units $next
    lappend level_counts [llength $units]
  }
  if {[dict exists $gate_units [llength $plan_fanout]]} {
    lappend units {*}[dict get $gate_units [llength $plan_fanout]]
  }
  foreach unit $units {
    [lindex $unit 0] connect $root_net
  }
  puts "register tree $half: [llength $leaves] leaves, [llength $stray] registers from branches among them,\
    buffers by level from the leaves up [join $level_counts { }], [llength $dummies] dummy loads removed,\
    [llength $gates] clock gates among them by the depth of their own trees"
}
puts "register trees: [remove_idle_buffers] buffers of the tree builder's branches removed"

# The gated trees' dummy loads go too: the balance works on each gate's registers as a unit
set gated_dummies 0
set queue [list [[[$block findInst u_clock_spine] findITerm X] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr gated_dummies
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
puts "gated trees: $gated_dummies dummy loads removed"

# TREE FANOUT
# Below a gate of 120 registers the tree builder hung 32 branch buffers on one root buffer (r33), over
# the fanout limit of 8 that binds clock nets. A tree buffer with more than 8 loads drives them
# through new buffers of at most 8 loads each, grouped by position.
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed [lsort -real -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set groups [expr {int(ceil([llength $placed] / 8.0))}]
  set size [expr {int(ceil([llength $placed] / double($groups)))}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $dbu}]
    set pins [lmap entry $group {
      set iterm [lindex $entry 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_split -net_name clknet_split
    incr split_buffers
  }
}
puts "tree fanout: $split_buffers buffers added below tree buffers with more than 8 loads"

# TREE LEVELS
# Each half's register tree nets by level: the half's root net is level 0, and a net is one level
# below the net that feeds its driver. A tree net has room while it has fewer than 8 loads.
proc tree_levels {} {
  set ::net_level [dict create]
  set ::level_nets [dict create]
  foreach half {north south} {
    set queue [list [list [[[[ord::get_db_block] findInst u_clock_spine_$half] findITerm X] getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net level
      dict set ::net_level [$net getName] [list $half $level]
      dict lappend ::level_nets "$half $level" $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output [expr {$level + 1}]]
          }
        }
      }
    }
  }
}

proc input_loads {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
}

# The half's tree net at a level whose driver lies nearest a point, among those with room
proc nearest_with_room {half level x y} {
  set best ""
  set best_distance ""
  if {![dict exists $::level_nets "$half $level"]} {
    return ""
  }
  foreach net [dict get $::level_nets "$half $level"] {
    if {[input_loads $net] >= 8} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SPARSE LEAVES
# Where registers lie sparse, the tree builder hangs sinks up to 950 um apart on one leaf net, and
# the far pins then see up to 290 ps of slew at typical against 150. Each sink farther than
# CLOCK_LEAF_REACH_UM from its leaf driver joins a group of near neighbours behind a buffer of its
# own. Only register and clock gate pins count, so the tree's own branches keep their buffers.
# Behind the leaf driver that buffer added a stage: in run r17 its 635 registers came 0.27 ns after
# the others at slow and made the top of the arrival spread. The buffer now takes its input from
# the tree net of the leaf driver's own input level with room that lies nearest the group, so that
# its registers keep their neighbours' depth; off the half trees it takes the leaf driver's feed
# net where that has room.
tree_levels
set reach [expr {round($::env(CLOCK_LEAF_REACH_UM) * $dbu)}]
set leaf_buffers 0
set leaf_buffers_raised 0
foreach net [$block getNets] {
  if {![string match "clknet_*" [$net getName]]} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {[[$iterm getMTerm] getName] eq "CLK" && $distance > $reach} {
      lappend far [list $distance $x $y [$iterm getInst]/[[$iterm getMTerm] getName]]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink distance x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
    set pins [lmap sink $group {
      lassign [split [lindex $sink 3] /] inst pin
      get_pins "[$inst getName]/$pin"
    }]
    insert_buffer -buffer_cell $::env(CTS_SINK_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name clock_leaf_buffer -net_name clock_leaf
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    incr leaf_buffers
    set leaf_driver [$driver getInst]
    if {[string match sg13g2_buf_* [[$leaf_driver getMaster] getName]]} {
      set feed [[$leaf_driver findITerm A] getNet]
      set target ""
      if {[dict exists $::net_level [$feed getName]]} {
        lassign [dict get $::net_level [$feed getName]] half level
        set target [nearest_with_room $half $level [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      } elseif {[input_loads $feed] < 8} {
        set target $feed
      }
      if {$target ne ""} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $target
        incr leaf_buffers_raised
      }
    }
    set far $rest
  }
}

set idle_buffers [remove_idle_buffers]
puts "sparse leaves: $leaf_buffers buffers, $leaf_buffers_raised of them beside their leaf driver,\
  $idle_buffers tree buffers left without a load removed"
proc register_depths {} {
  tree_levels
  set levels [dict create]
  dict for {name entry} $::net_level {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        dict incr levels $entry
      }
    }
  }
  set depths [dict create]
  foreach half {north south} {
    set most 0
    dict for {entry count} $levels {
      if {[lindex $entry 0] eq $half && $count > $most} {
        set most $count
        dict set depths $half [lindex $entry 1]
      }
    }
    puts "clock tree levels: $half register tree, most registers ($most) behind [dict get $depths $half] buffers"
  }
  return $depths
}

# HALF LEVELS
# The tree builder sizes each half's tree on its own, and the north half, with more registers
# farther from its root, came out a level deeper than the south one. The shallower half gets
# buffers below its root until both have the same number of levels. Each stands among the loads
# it takes over: beside the root, at the mouth of the centre channel, it sent the macro clock net
# 575 um round the middle row in global routing (r28).
set register_depth [register_depths]
set shallow [expr {[dict get $register_depth north] < [dict get $register_depth south] ? "north" : "south"}]
set missing [expr {abs([dict get $register_depth north] - [dict get $register_depth south])}]
for {set index 0} {$index < $missing} {incr index} {
  set root_net [[[$block findInst u_clock_spine_$shallow] findITerm X] getNet]
  set pins [lmap iterm [lsearch -all -inline -not [$root_net getITerms] [[$block findInst u_clock_spine_$shallow] findITerm X]] {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]] / double([llength $pins])}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]] / double([llength $pins])}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_level_${shallow} -net_name core_clk_${shallow}_level
}
if {$missing} {
  set register_depth [register_depths]
}

# CLOCK GATES BY DEPTH
# Each clock gate hangs on the deepest tree net with room within CLOCK_LEAF_REACH_UM of it, at most
# down to the level where its registers take as many stages as the half's ungated ones. A gate short
# of that level gets one delay element ahead of its clock pin, chosen by the stages it lacks (a tree
# stage takes 0.2 to 0.3 ns at slow), since a clock wire of 1 mm costs about 30 uW on its own
# against 2 uW for a delay element. A gate with no such net within reach at any level takes the
# nearest one with room at its own level.
set gate_delays {sg13g2_buf_2 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set gates_moved 0
set gates_delayed 0
set gates_kept 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $::net_level [$clock getName]]} {
    continue
  }
  lassign [dict get $::net_level [$clock getName]] half level
  set depths [sinks_by_depth [[$inst findITerm GCLK] getNet]]
  set below [expr {round([tcl::mathop::+ 0 {*}$depths] / double(max(1, [llength $depths])))}]
  set wanted [expr {[dict get $register_depth $half] - 1 - $below}]
  if {$wanted == $level} {
    incr gates_kept
    continue
  }
  lassign [$inst getLocation] x y
  set chosen ""
  for {set depth $wanted} {$depth > 0} {incr depth -1} {
    set target [nearest_with_room $half $depth $x $y]
    if {$target ne ""} {
      lassign [[$target getFirstOutput] getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
        set chosen [list $target $depth]
        break
      }
    }
  }
  if {$chosen eq "" && [set target [nearest_with_room $half $wanted $x $y]] ne ""} {
    set chosen [list $target $wanted]
  }
  if {$chosen ne ""} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [lindex $chosen 0]
    set level [lindex $chosen 1]
    incr gates_moved
  }
  set short [expr {$wanted - $level}]
  if {$short > 0} {
    insert_buffer -buffer_cell [lindex $gate_delays [expr {min($short, [llength $gate_delays]) - 1}]] \
      -load_pins [get_pins "[$inst getName]/CLK"] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_gate_delay -net_name clock_gate_delay_net
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr gates_delayed
  }
}
puts "clock gates by depth: $gates_moved gates moved in their half's tree, $gates_delayed given a delay element,\
  $gates_kept already at their depth"
puts "clock gates by depth: [remove_idle_buffers] tree buffers left without a load removed"

set_dont_touch [get_cells $spare_flops]

# TRUNK
# Twice the minimum width and spacing on the pad's trunk. A DEF reader rejects a rule that leaves
# out a routing layer, so the rule names all of them. The spine and the macro clock nets carried
# the rule too until run r10: there the global router counted 200 tracks for each of the two
# middle macro pair nets in gcells of 3, which made 60% of its first overflow (17 extra rounds to
# clear it, against 7 with the rule taken off), and the ECO's router left the ruled nets open in
# r08 and r09.
set ndr [odb::dbTechNonDefaultRule_create $block clock_double]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set rule [odb::dbTechLayerRule_create $ndr $layer]
  $rule setWidth [expr {2 * [$layer getWidth]}]
  $rule setSpacing [expr {2 * [$layer getSpacing]}]
}
[[[$block findInst u_pad_core_clk] findITerm p2c] getNet] setNonDefaultRule $ndr

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# HALF BALANCE
# Equal levels still left the south half's registers 0.21 ns ahead of the north's at slow, since the
# north half's extra level is a long repeated wire and the south's a buffer beside its root. The
# shallower half's level buffer takes the cell of CLOCK_BALANCE_DELAYS or the root buffer that
# brings the halves' mean register arrivals nearest each other at slow.
proc half_registers {half} {
  set pins {}
  set queue [list [[[[ord::get_db_block] findInst u_clock_spine_$half] findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        if {![string match spare_* [$inst getName]]} {
          lappend pins [get_pins "[$inst getName]/CLK"]
        }
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $pins
}
proc pins_mean {pins} {
  sta::find_timing_cmd 0
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    set total [expr {$total + [sta::time_sta_ui [dict get $times core_clk slow]]}]
  }
  expr {$total / [llength $pins]}
}
if {$missing} {
  set north_pins [half_registers north]
  set south_pins [half_registers south]
  set best ""
  foreach cell [concat $::env(CTS_ROOT_BUFFER) $::env(CLOCK_BALANCE_DELAYS)] {
    foreach level_buffer [get_cells clock_level_${shallow}*] {
      replace_cell $level_buffer $cell
    }
    set difference [expr {[pins_mean $north_pins] - [pins_mean $south_pins]}]
    puts [format "half balance: %s level buffer %s, north less south %.3f ns" $shallow $cell $difference]
    if {$best eq "" || abs($difference) < [lindex $best 0]} {
      set best [list [expr {abs($difference)}] $cell]
    }
  }
  foreach level_buffer [get_cells clock_level_${shallow}*] {
    replace_cell $level_buffer [lindex $best 1]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Macro and register arrivals at the slow corner
set register_mean [mean_clock_arrival core_clk slow]
set macro_arrivals {}
foreach pin [get_pins -hierarchical *u_macro/A_CLK] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend macro_arrivals [sta::time_sta_ui [dict get $times core_clk slow]]
}
set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
puts [format "core_clk mean arrival at slow: registers %.3f ns, macros %.3f ns (%.3f to %.3f), macros early by %.3f ns" \
  $register_mean $macro_mean [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
  [expr {$register_mean - $macro_mean}]]

# TIMING REPAIR
# Hold at the lane outputs and the AFE inputs is left to the lanes step, which times the fast
# corner alone. With two corners loaded, the forwarded clocks and the afe_clk tree mix the
# corners' latencies: hold repair here met AFE input misses of 2.1 ns, twice those of the fast
# corner alone, gave up on them and left the other hold misses unrepaired.
set_false_path -hold -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]

# Slew, capacitance and fanout are repaired again with the tree built, and after setup repair,
# whose buffer removal can leave a net over the fanout limit. The placement estimates fall short
# of the routed wires, so the limits keep a margin. Repair skips nets under case analysis, so
# test_mode is freed meanwhile.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
}
repair_electrical

# Setup repair reaches every failing endpoint here, the reset's recovery paths among them
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_electrical
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

save_checkpoint 4_1_cts
