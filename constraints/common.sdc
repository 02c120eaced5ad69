# OPERATING MARGINS
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# BOARD
# Drivers on the board are modelled by the kit's own output pads
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [get_ports {afe_ch* afe_clk out_clk core_clk}]
set_driving_cell -lib_cell sg13g2_IOPadOut4mA -pin pad [get_ports {rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
set_load 5.0 [get_ports {lane*_d* lane*_clk}]
set_load 5.0 [get_ports irq]
# The SPI read timing is specified at 10 pF
set_load 10.0 [get_ports spi_miso]

# CLOCK TREE
# Once the tree is built, every clock is timed through it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
