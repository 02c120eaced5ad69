# SHIFT CLOCKS
# The tester drives all three clock pins from one 20 MHz source, so they are timed as one
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name afe_clk -period 50.0 [get_ports afe_clk]
create_clock -name out_clk -period 50.0 [get_ports out_clk]

# MARGINS AND BOARD
source [file join [file dirname [info script]] common.sdc]

# TEST MODE
# Shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high through shift. With test_mode high it reaches only the reset
# synchronizers' own flops, which lie on the chains and would lose their shift data to a reset.
set_case_analysis 1 [get_ports rst_n]

# SCAN PORTS
# The tester's 10 ns on either side count from the clock at the pin, as at every pad. A scan port
# counts from the clock of its own chain, which is core_clk for chains 0 to 5. The other AFE and
# output pins carry no scan data and take core_clk too.
set core_inputs [get_ports {afe_ch0_d* afe_ch1_d[0] afe_ch1_d[3] afe_ch1_d[4] afe_ch2_d* afe_ch3_d* afe_ch4_d* afe_ch5_d*}]
set_input_delay -clock core_clk -max 10.0 $core_inputs
set_input_delay -clock core_clk -min 0.0 $core_inputs
set core_outputs [get_ports {lane0_d[0] lane0_d[1] lane0_d[2] lane0_d[3] lane0_d[4] lane0_d[5] lane1_d* lane2_d* lane*_clk spi_miso irq}]
set_output_delay -clock core_clk -max 10.0 $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs

# Chains 6 and 7 shift on afe_clk and out_clk, whose pins the tester drives from the same source.
# Their ports meet no core_clk register in shift. afe_ch1_d[2] also reaches the AFE capture flops'
# D pins on afe_clk, which shift does not select. These paths are timed as one clock.
foreach {clock scan_input scan_output} {afe_clk afe_ch1_d[1] lane0_d[6] out_clk afe_ch1_d[2] lane0_d[7]} {
  set_input_delay -clock $clock -max 10.0 [get_ports $scan_input]
  set_input_delay -clock $clock -min 0.0 [get_ports $scan_input]
  set_output_delay -clock $clock -max 10.0 [get_ports $scan_output]
  set_output_delay -clock $clock -min 0.0 [get_ports $scan_output]
}

# SPI inputs carry no scan data and enter through synchronizers in every mode, so they are
# bounded by one shift period instead of timed
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $spi_inputs
set_input_delay -clock core_clk -min 0.0 $spi_inputs
set_max_delay 50.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# CLOCK CROSSINGS
# Chains keep to one clock, so paths between the clocks end only on functional D pins, which shift
# does not select. They are the functional crossings through synchronizers and qualified loads,
# bounded by one shift period and carrying no hold check, as in functional mode.
foreach {from to} {afe_clk core_clk core_clk afe_clk core_clk out_clk out_clk core_clk} {
  set_max_delay 50.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
