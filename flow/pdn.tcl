source flow/common.tcl
load_checkpoint 2_1_floorplan

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
# The clock root buffer is dont_touch, which global_connect respects
unset_dont_touch [get_cells u_clock_root]
global_connect
set_dont_touch [get_cells u_clock_root]
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps stand symmetric about the centre channel, so none lies where the core_clk trunk rises
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pitch $::env(STRAP_PITCH)
set offset_x [expr {fmod($core_width / 2 - $pitch / 2.0, $pitch)}]
set offset_y [expr {fmod($core_height / 2 - $pitch / 2.0, $pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
  -widths [list $::env(RING_WIDTH) $::env(RING_WIDTH)] \
  -spacings [list $::env(RING_SPACING) $::env(RING_SPACING)] -core_offsets {4 4} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH_TM1) -pitch $pitch \
  -offset [expr {$offset_x - $::env(STRAP_WIDTH_TM1) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH_TM2) -pitch $pitch \
  -offset [expr {$offset_y - $::env(STRAP_WIDTH_TM2) / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1
define_pdn_grid -name macro_grid -macro -cells $::env(SRAM) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macro_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

save_checkpoint 2_floorplan
