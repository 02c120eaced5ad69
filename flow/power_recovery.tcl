set stage_corners slow
set clock_tree_built 1
source flow/common.tcl
load_checkpoint 4_1_cts
estimate_parasitics -placement

# POWER RECOVERY
# Cells on paths with more than RECOVER_POWER_MARGIN of setup slack at slow are sized down. Sizing
# down slows a path, so the hold repair of the tree step stands. The resizer stops with a
# segmentation fault when two corners are loaded, so this session times the slow corner alone.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_MARGIN)
report_worst_slack -max
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "power recovery: $resized cells sized down"
detailed_placement
check_placement -verbose
save_checkpoint 4_1_cts
