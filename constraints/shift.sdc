# SHIFT CLOCKS
# The tester drives all three clock pins from one 20 MHz source, so they are timed as one
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name afe_clk -period 50.0 [get_ports afe_clk]
create_clock -name out_clk -period 50.0 [get_ports out_clk]

# MARGINS AND BOARD
source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
set scan_inputs [get_ports {afe_ch*_d* rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set scan_outputs [get_ports {lane*_d* lane*_clk spi_miso irq}]
set_output_delay -clock core_clk -max 10.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# TEST MODE
# Shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
