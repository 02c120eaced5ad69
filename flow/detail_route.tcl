set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_1_grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b. Fill placed before routing stays clean.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $flow_dir/5_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# ANTENNAS AFTER ROUTING
# The routed wires differ from the global routes that the diodes were placed for: one run was left
# with 38 nets over the ratio, most of them into the line store macros. The fill cells make way for
# new diodes and come back before each reroute.
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  detailed_route -output_drc $flow_dir/5_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

check_antennas -report_file $flow_dir/5_route_antenna.rpt

save_checkpoint 5_route
