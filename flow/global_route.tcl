set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_cts

# CORE_CLK TRUNK
source flow/clock_trunk.tcl

source flow/global_route_common.tcl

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
# Electrical and setup repair; the second session (flow/global_route_repair.tcl) goes on from here
repair_electrical
reroute_moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

save_checkpoint 5_1_1_grt
