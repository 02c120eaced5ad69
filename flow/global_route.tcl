set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_cts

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
close $file
puts [exec cat $report]

save_checkpoint 5_1_grt
write_def $flow_dir/5_1_grt.def
