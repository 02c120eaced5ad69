set stage_corners $::env(CORNERS)
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_route

# EXTRACTION
# Extraction reorders every net's wire, and the router then reads some of them as non-orthogonal
# (DRT-1010), so the routed database is extracted in a session of its own
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# The kit's rules are nominal. As in the sign-off, the slow corner takes 1.12 times their wire
# capacitance and the fast corner 0.88 times. Each adjust_rc scales the extracted values afresh,
# not the last scaled ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/5_2_eco_before_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow_dir/5_2_eco_before_fast.spef
