set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ABSTRACT
# Nothing is routed over a die, so each layer it uses is blocked whole instead of shape by shape
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# NETLISTS
# The logical netlist leaves out the cells that join no signal. Antenna diodes and bond pads stay in
# it, since the SPEF names their pins.
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER}} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# REFERENCE FOR THE READ-BACK
set logical 0
set physical 0
foreach inst [$block getInsts] {
  incr physical
  if {[[$inst getMaster] getName] ni $spacers} {
    incr logical
  }
}
set signal_ports {}
set supply_ports {}
set port_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  } else {
    lappend signal_ports [$bterm getName]
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lappend port_layers [$bterm getName] [lsort -unique $layers]
}
set die [$block getDieArea]
set file [open $views/check/reference.tcl w]
puts $file [list set die_width [expr {double([$die dx]) / $dbu}]]
puts $file [list set die_height [expr {double([$die dy]) / $dbu}]]
puts $file [list set signal_ports [lsort $signal_ports]]
puts $file [list set supply_ports [lsort $supply_ports]]
puts $file [list set port_layers $port_layers]
puts $file [list set instances_logical $logical]
puts $file [list set instances_physical $physical]
close $file
puts "views: [llength $signal_ports] signal and [llength $supply_ports] supply ports, $logical logical and $physical physical instances"
