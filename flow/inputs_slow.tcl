set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_cts
estimate_parasitics -placement

# INPUT HOLD AT SLOW
# The afe_clk tree's delay grows more from fast to slow than the data's, so inputs that met hold
# at the fast corner can miss it at slow. This corner is again timed alone.
source flow/input_hold.tcl

detailed_placement
check_placement -verbose
save_checkpoint 4_cts
