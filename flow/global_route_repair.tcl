set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_1_1_grt
source flow/global_route_common.tcl

# REBUFFER CHAINS
# Setup repair can isolate a side load behind a buffer again and again, until the side path is the
# slow one. In r15 it left 31 rebuffer cells in a row, 4 ns, in front of one resampler register,
# which then missed setup by 0.64 ns after the ECO. Every rebuffer cell that drives or is driven by
# another goes, and setup is repaired again without new buffers.
# Removing a buffer merges its nets, and in the session of the global route the router's records
# of the merged net stopped the flow with a segmentation fault (62 chained cells, first layout of
# release 1.2). This session has read the database afresh and routes after the removal.
set chained [rebuffer_chains]
puts "rebuffer chains: [llength $chained] cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
reroute_moved
estimate_parasitics -global_routing
if {[llength $chained]} {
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
# CLOCK_ROUTES_STOP=0 on the command line lets a run go on past a failed check to gather the later
# stages' figures; the failure stays in the log, and check-clock-routes judges the final database
if {[catch {source scripts/check_clock_routes.tcl}]} {
  if {$::env(CLOCK_ROUTES_STOP)} {
    save_checkpoint 5_1_grt_failed
    exit 1
  }
  puts "clock routes: the check failed, and the flow goes on because CLOCK_ROUTES_STOP is 0"
}

save_checkpoint 5_1_grt
write_def $flow_dir/5_1_grt.def
