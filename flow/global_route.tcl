set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_cts

# CORE_CLK TRUNK
source flow/clock_trunk.tcl

# LAYERS
# Signals stay on Metal1 to Metal5. Metal2 carries most pin access, so it keeps the most reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}

# GLOBAL ROUTE
# Overflow stops the flow here; the congestion report and the picture show where
set congestion $flow_dir/5_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
  puts "global route failed: $message"
  save_checkpoint 5_1_grt_failed
  write_def $flow_dir/5_1_grt_failed.def
  exit 1
}

# REPAIR AFTER GLOBAL ROUTE
# Slew, capacitance, fanout and timing are repaired again on global-route parasitics, which come
# closer to the routed wires than the placement estimates. Moved and new cells are legalized and
# their nets routed again. Repair skips nets under case analysis, so test_mode is freed for it.
# The lane outputs stay with the lanes step, as hold at the AFE inputs does. With two corners
# loaded their forwarded clocks mix the corners' latencies: lane2_d[2] showed -2.95 ns of setup at
# slow here and +0.19 ns in the sign-off, which times one corner a session.
proc repair_electrical {} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
}
# After a repair the cells are legalized and every net is routed again. Routing only the nets of
# moved cells took seconds in r09, where legalizing 201 hold buffers moved cells by 0.1 um on
# average; in run r10 about 3,300 hold cells moved the cells by 2.1 um on average, and routing
# the moved nets again had not ended after 60 minutes, where a whole global route takes 6.
proc reroute_moved {} {
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $::flow_dir/5_1_congestion_repair.rpt
}
set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]

# The lanes step's delay cells and pad buffers set the hold at the lane outputs and the AFE inputs,
# and setup repair would resize or remove them, so repair leaves them alone
set lane_cells [get_cells -quiet {u_lane_delay_* u_input_delay_* u_input_buffer_*}]
set_dont_touch $lane_cells
# Their nets too: repair stops with RSZ-3006 when it wants a buffer in front of a dont_touch load
set lane_nets [get_nets -of_objects [get_pins -of_objects $lane_cells]]
set_dont_touch $lane_nets
repair_electrical
reroute_moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# REBUFFER CHAINS
# Setup repair can isolate a side load behind a buffer again and again, until the side path is the
# slow one. In r15 it left 31 rebuffer cells in a row, 4 ns, in front of one resampler register,
# which then missed setup by 0.64 ns after the ECO. Every rebuffer cell that drives or is driven by
# another goes, and setup is repaired again without new buffers.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours [[$other getInst] getName]
        }
      }
    }
    if {[llength [lsearch -all -glob $neighbours rebuffer*]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}
set chained [rebuffer_chains]
puts "rebuffer chains: [llength $chained] cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering
}
repair_electrical
# A delay cell goes only where setup keeps HOLD_SETUP_MARGIN. In r14 this repair, made with
# setup violations allowed, put five delay cells (3.5 ns) on a line store read path behind a
# detoured clock leaf, and that path closed the sign-off by 9 ps. What it leaves is repaired by
# the ECO on extracted wires.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
reroute_moved
check_placement -verbose
unset_dont_touch $lane_cells
unset_dont_touch $lane_nets
unset_path_exceptions -to [get_ports lane*_d*]
unset_path_exceptions -hold -from [get_ports afe_ch*_d*]

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
set report $flow_dir/5_1_grt.rpt
set file [open $report w]
foreach corner $::env(CORNERS) {
  set slacks {}
  foreach check {max min} {
    set ends [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  }
  puts $file [format "5_1_grt %s: setup WNS %s ns, hold WNS %s ns" $corner {*}$slacks]
}
puts $file [format "5_1_grt all corners: setup TNS %.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "5_1_grt all corners: %d slew, %d capacitance and %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $file
puts [exec cat $report]

# CLOCK ROUTES
# A clock net led far round stops the flow, as overflow does
if {[catch {source scripts/check_clock_routes.tcl}]} {
  save_checkpoint 5_1_grt_failed
  exit 1
}

save_checkpoint 5_1_grt
write_def $flow_dir/5_1_grt.def
