set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
source flow/eco_common.tcl
load_checkpoint 5_2_1_eco
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SECOND ROUND: HOLD
# The first round repairs on the extraction of the routed database, but the nets that it sends
# back to the router get new wires, and a clock net so rerouted can change its leaves' arrivals.
# In a trial on r11's routed database the first round gave the chroma filter's tree buffer a
# stronger cell; its net, routed again, lost the detour round the middle macro row (0.39 pF to
# 0.18 pF), a leaf on it in channel 3's line store was clocked 0.23 ns earlier, and a scan data
# input there missed hold by 0.063 ns at fast, after the first round's hold repair. This round
# reads the first round's extraction and, where a hold miss remains at a loaded corner, repairs
# hold to ECO_HOLD_MARGIN again without giving up setup, and routes the changed nets as before.
# The clock balance's resizing moves arrivals too, so setup is repaired to ECO_SETUP_MARGIN first,
# without new buffers: on r18 such a repair stopped with RSZ-0074, where it built a buffer tree
# from the incremental global routes of a net whose route reached one of its three pins. Removing a
# buffer and cloning a gate build such trees too: on r45 the repair stopped with RSZ-0074 on the
# net of the first fanout buffer after the burst accumulator's nand2 (a route to one of four pins),
# so this round only sizes cells and swaps pins.
# Without a miss or a resize the database passes through unchanged.
foreach corner $::stage_corners {
  read_spef -corner $corner $flow_dir/5_2_1_eco_after_$corner.spef
}
set_false_path -to [get_ports lane*_d*]
set_false_path -hold -from [get_ports afe_ch*_d*]
report_eco first

# CLOCK BALANCE
# The first tree buffer of each unit takes its size again on this round's extraction
set before [net_signatures]
set placed_before [placed_masters]
set clock_balance_sizes_only 1
source flow/clock_balance.tcl

set misses {}
foreach corner $::stage_corners {
  foreach end [find_timing_paths -scenes $corner -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $end endpoint]]
  }
}
set misses [lsort -unique $misses]
puts "eco hold: [llength $misses] endpoints miss hold after the first round: [join $misses {, }]"

if {[llength $misses] == 0 && $resized == 0} {
  save_checkpoint 5_2_eco
  foreach corner $::stage_corners {
    file copy -force $flow_dir/5_2_1_eco_after_$corner.spef $flow_dir/5_2_eco_after_$corner.spef
  }
  report_eco after
} else {
  remove_fillers
  global_route -start_incremental
  keep_delay_cells
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_finish 5_2_eco $before $placed_before
}
