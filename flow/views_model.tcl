set view_corner $::env(VIEW_CORNER)

# Each corner gets a session of its own. With several corners loaded, the model would take the slow
# clock-to-output at every corner and hide hold at fast.
set stage_corners [lindex [split $view_corner _] 0]
set clock_tree_built 1
source flow/common.tcl
read_db $flow_dir/6_final.odb
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

# FUNCTIONAL MODE
# write_timing_model counts a driving cell into every input arc, so the board's pad drivers in the
# common constraints stay out of the model and the integrator applies its own drive at the pins
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# A lane clock defined on its own port would be the related pin of its own arcs. Without those
# clocks, lane clocks and lane data are both related to out_clk.
delete_generated_clock [get_clocks lane*_clk]

# MODEL
read_spef $views/${design}_$view_corner.spef
write_timing_model -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
