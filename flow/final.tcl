set clock_tree_built 1
source flow/common.tcl
load_checkpoint 5_route

# SUPPLIES
# Fill and antenna cells joined after the grid was connected
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
save_checkpoint 6_final
write_verilog $flow_dir/6_final.v
