set stage_corners $::env(CORNERS)
source flow/common.tcl
load_checkpoint 3_place
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height 3.78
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

# CLOCK SPINE
# A second buf_16 at the core centre ends the spine that u_clock_root drives up the centre
# channel; the tree grows from there
set root [$block findInst u_clock_root]
set root_net [[$root findITerm X] getNet]
set spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set spine [odb::dbInst_create $block $spine_master u_clock_spine]
set spine_net [odb::dbNet_create $block core_clk_spine]
move_loads $root_net $spine_net [list $root]
[$spine findITerm A] connect $root_net
[$spine findITerm X] connect $spine_net
lassign [$root getLocation] root_x root_y
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
place_near $spine $root_x $centre_y

# MACRO CLOCK
# The line store macros hang on a tree of their own, built here and left out of the tree
# builder: a buf_16 at the core centre, fed by the spine beside u_clock_spine, drives one buf_16
# in the centre channel for each macro row. The macros are so clocked about 1.2 ns ahead of the
# registers at slow, which covers their 0.85 ns input hold and shortens the read path.
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set macro_root [odb::dbInst_create $block $buffer_master u_clock_macro]
set macro_net [odb::dbNet_create $block core_clk_macro]
[$macro_root findITerm A] connect $root_net
[$macro_root findITerm X] connect $macro_net
place_near $macro_root [expr {$root_x + round(20 * $dbu)}] $centre_y

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
if {[dict size $rows] != 3} {
  error "expected three macro rows, found [dict size $rows]"
}
set macro_pins 0
set macro_nets [list $macro_net]
foreach row_y [lsort -integer [dict keys $rows]] name {south middle north} {
  set row_buffer [odb::dbInst_create $block $buffer_master u_clock_macro_$name]
  set row_net [odb::dbNet_create $block core_clk_macro_$name]
  [$row_buffer findITerm A] connect $macro_net
  [$row_buffer findITerm X] connect $row_net
  lappend macro_nets $row_net
  set pin_y {}
  foreach inst [dict get $rows $row_y] {
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $spine_net} {
        error "[$inst getName]/$pin is not on core_clk_spine but on [[$iterm getNet] getName]"
      }
      $iterm disconnect
      $iterm connect $row_net
      lappend pin_y [lindex [$iterm getAvgXY] 2]
      incr macro_pins
    }
  }
  place_near $row_buffer $root_x [expr {round([tcl::mathop::+ {*}$pin_y] / [llength $pin_y])}]
}
puts "macro clock pins on the row nets: $macro_pins"

unset_dont_touch [get_cells u_clock_root]
detailed_placement
foreach name {u_clock_root u_clock_spine u_clock_macro u_clock_macro_south u_clock_macro_middle u_clock_macro_north} {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells {u_clock_root u_clock_spine}]
global_connect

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
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none

# TRUNK AND SPINE
# Twice the minimum width and spacing on the pad's trunk and the spine
set ndr [odb::dbTechNonDefaultRule_create $block clock_double]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} {
    continue
  }
  set rule [odb::dbTechLayerRule_create $ndr $layer]
  $rule setWidth [expr {2 * [$layer getWidth]}]
  $rule setSpacing [expr {2 * [$layer getSpacing]}]
}
foreach net [concat [list [[[$block findInst u_pad_core_clk] findITerm p2c] getNet] $root_net] $macro_nets] {
  $net setNonDefaultRule $ndr
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose

save_checkpoint 4_1_cts
