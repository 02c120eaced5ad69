set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# PARASITICS
foreach corner $::stage_corners {
  read_spef -corner $corner $flow_dir/5_2_eco_before_$corner.spef
}

proc report_eco {step} {
  foreach corner $::stage_corners {
    set slacks {}
    foreach check {max min} {
      set ends [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
    }
    puts [format "eco %s %s: setup WNS %s ns, hold WNS %s ns" $step $corner {*}$slacks]
  }
}
set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]
report_eco before

# NET SIGNATURES
# A net whose pins change or move loses its detailed wires and is routed again; the rest keep theirs
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The lane outputs and AFE inputs keep the delay cells of the lanes step, and their hold is judged
# one corner a session there. The scan input delay cells are kept too. With both corners loaded their forwarded clocks mix the corners.
remove_fillers
global_route -start_incremental

# Delay cells in front of the first flops of the core_clk chains, as tried in shift mode
source $flow_dir/5_2_eco_scan_cells.tcl

# LONG CLOCK WIRES
# Repair leaves clock nets alone. In r11 two routed clock nets broke slew limits: lane 2's forwarded
# clock multiplexer (sg13g2_mux2_1) drives its pad 1.3 mm away (2.52 ns at the pad's input at slow,
# limit 2.5 ns), and a tree net with leaves on both sides of the middle macro row reached 0.375 ns
# at a register clock pin at slow (221 ps at typical, limit 150 ps). The driver of each clock net
# with a register clock pin over ECO_CLOCK_SLEW_NS, or a pad input over ECO_PAD_SLEW_NS, at the
# loaded corners becomes the next stronger cell of its kind; the repairs below then see the new
# clock arrivals. Clock gates are not counted as registers here. In a trial on r11's routed
# database that counted them, at 0.2 ns, six leaf buffers of the line store clock gates grew as
# well; the earlier capture clocks cost the line store's read data path 0.73 ns of setup, which
# the repairs could not win back, and one BIST fail bit 27 ps of hold. A gate's clock pin is held
# to the gate's own Liberty limit by repair and by the electrical check. The lane data nets count
# as clock nets here too, and their pads' inputs stayed under 1.2 ns in r11.
proc stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${kind}_*] {
    set name [get_name $cell]
    if {[regexp "^${kind}_(\\d+)\$" $name -> other] && $other > $drive && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set over {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {$pin_name eq "CLK" && ![string match *lgcp* [[$inst getMaster] getName]]} {
      set limit $::env(ECO_CLOCK_SLEW_NS)
    } elseif {$pin_name eq "c2p" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set limit $::env(ECO_PAD_SLEW_NS)
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin ne "" && [set slew [get_property $pin slew_max]] > $limit} {
      lappend over [format "%s/%s %.3f ns" [$inst getName] $pin_name $slew]
    }
  }
  if {$driver ne "" && [llength $over]} {
    dict set clock_drivers [[$driver getInst] getName] [list [$net getName] [lindex $over 0]]
  }
}
foreach {name entry} $clock_drivers {
  lassign $entry net_name worst
  set master [[[$block findInst $name] getMaster] getName]
  set cell [stronger_cell $master]
  if {$cell eq ""} {
    puts "eco: clock net $net_name ($worst), and $name has no stronger cell than $master"
    continue
  }
  replace_cell [get_cells $name] $cell
  puts "eco: clock net $net_name ($worst): $name from $master to $cell"
}

set lane_cells [get_cells -quiet {u_lane_delay_* u_input_delay_* u_input_buffer_* u_scan_delay_*}]
set_dont_touch $lane_cells
# Their nets too: repair stops with RSZ-3006 when it wants a buffer in front of a dont_touch load
set lane_nets [get_nets -of_objects [get_pins -of_objects $lane_cells]]
set_dont_touch $lane_nets

# The buffers that repair adds here are routed after it, under estimated wires. In an earlier pass
# buf_1 cells so placed drove up to 1.3 mm to macro pins, at twice the macro's slew limit.
unset_case_analysis [get_ports test_mode]
set_dont_use sg13g2_buf_1
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
unset_dont_use sg13g2_buf_1
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# Only new and resized cells move when the repairs are legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router rewires the clock nets with a non-default rule wherever it repairs near them, and
# joins its new wires badly to the wide ones that it keeps: r08 and r09 left six to eight of those
# nets open, and with the rule taken off alone a trial on r09 still left the two longest open.
# Holding them as special wiring kept them whole, but the router then crashed while writing its
# pin access back to the database (r09). So they lose the rule and all their wires here, and are
# routed again from end to end like any other net, at the minimum width and spacing. The pad's
# trunk is special wiring and keeps its shapes.
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ruled [$net getName]
  }
}
puts "eco: non-default rule and wires taken off [llength $ruled] nets: [join $ruled {, }]"

set after [net_signatures]
set touched [llength $ruled]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/5_2_eco_congestion.rpt

unset_dont_touch $lane_cells
unset_dont_touch $lane_nets
unset_path_exceptions -to [get_ports lane*_d*]
unset_path_exceptions -hold -from [get_ports afe_ch*_d*]

# DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
check_placement -verbose

detailed_route -output_drc $flow_dir/5_2_eco_drc.rpt -drc_report_iter_step 8 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  detailed_route -output_drc $flow_dir/5_2_eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $flow_dir/5_2_eco_antenna.rpt

save_checkpoint 5_2_eco

# AFTER THE REPAIR
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/5_2_eco_after_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_dir/5_2_eco_after_fast.spef
foreach corner $::stage_corners {
  read_spef -corner $corner $flow_dir/5_2_eco_after_$corner.spef
}
set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]
report_eco after
