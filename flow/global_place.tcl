source flow/common.tcl
load_checkpoint 2_floorplan

source flow/spares.tcl

# GLOBAL PLACEMENT
# Timing-driven placement stays off: with scan flops it fails on this kit
set options {}
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -skip_io -density $::env(PLACE_DENSITY) {*}$options

# SCAN STITCHING
source flow/scan_stitch.tcl
puts [exec cat $flow_dir/scan_chains.txt]

save_checkpoint 3_1_global_place
