set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
source flow/eco_common.tcl
load_checkpoint 5_2_eco
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# THIRD ROUND: SETUP ON THE SECOND ROUND'S EXTRACTION
# The second round times the nets that it changes on their global routes. On r45 its repair
# reached 0.266 ns on that estimate, and the extraction of the routed nets read 0.143 ns on the
# burst accumulator's path, under the sign-off's goal of 0.185 ns. This round reads the second
# round's extraction, in a session of its own as every round that routes. Where a path is under
# ECO_SETUP_MARGIN it sizes cells and swaps pins once more, without new or removed buffers and
# without clones (see flow/eco_hold.tcl), repairs hold, and routes the changed nets as before.
# Otherwise the database passes through unchanged.
foreach corner $::stage_corners {
  read_spef -corner $corner $flow_dir/5_2_eco_after_$corner.spef
}
set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]
report_eco second

set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e30}]
puts "eco setup: worst setup slack [format %.3f $worst] ns after the second round"
if {$worst < $::env(ECO_SETUP_MARGIN)} {
  set before [net_signatures]
  set placed_before [placed_masters]
  remove_fillers
  global_route -start_incremental
  keep_delay_cells
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_finish 5_2_eco $before $placed_before
}
