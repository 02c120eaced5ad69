# CORE CLOCK
create_clock -name core_clk -period 9.259 [get_ports core_clk]

# AFE INTERFACE
create_clock -name afe_clk -period 27.777 [get_ports afe_clk]
set afe_data [get_ports afe_ch*_d*]
set_input_delay -clock afe_clk -max 6.0 $afe_data
set_input_delay -clock afe_clk -min 0.0 $afe_data
set_input_delay -clock afe_clk -clock_fall -max 6.0 -add_delay $afe_data
set_input_delay -clock afe_clk -clock_fall -min 0.0 -add_delay $afe_data

# OUTPUT LANES
# Each lane clock is out_clk passed through its lane's output multiplexer with constant inputs.
# Its port also carries an output delay against out_clk, so the forwarded clock counts as constrained.
create_clock -name out_clk -period 27.777 [get_ports out_clk]
foreach lane {0 1 2} {
  create_generated_clock -name lane${lane}_clk -source [get_ports out_clk] -divide_by 1 \
    -combinational [get_ports lane${lane}_clk]
  set_output_delay 0.0 -clock out_clk [get_ports lane${lane}_clk]
  set lane_data [get_ports lane${lane}_d*]
  set_output_delay -clock lane${lane}_clk -max 6.0 $lane_data
  set_output_delay -clock lane${lane}_clk -min 0.0 $lane_data
  set_output_delay -clock lane${lane}_clk -clock_fall -max 6.0 -add_delay $lane_data
  set_output_delay -clock lane${lane}_clk -clock_fall -min 0.0 -add_delay $lane_data
}

# MARGINS AND BOARD
source [file join [file dirname [info script]] common.sdc]

# CLOCK CROSSINGS
# afe_clk and out_clk are asynchronous to core_clk. Gray pointers and FIFO words cross
# through synchronizers, so each crossing is bounded by one core_clk period instead of timed.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
# The AFE pins reach core_clk registers only through the scan inputs of the chains' first flops,
# which scan_en = 0 deselects here. Those branches carry the shift-mode hold delay, so they are
# bounded by one afe_clk period instead of the FIFO crossing's core_clk period.
set_max_delay 27.777 -ignore_clock_latency -from $afe_data -to [get_clocks core_clk]
# Synchronizers take any phase, so the crossings carry no hold check
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]

# CONTROL INPUTS
# Reset and SPI are asynchronous and enter through synchronizers, so they are bounded, not timed
set control_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay 0.0 -clock core_clk $control_inputs
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {rst_n spi_cs_n spi_mosi}]
set_false_path -hold -from $control_inputs

# The interrupt changes slowly against the host, which samples it at no set time
set control_outputs [get_ports {spi_miso irq}]
set_output_delay 0.0 -clock core_clk $control_outputs
set_max_delay 9.259 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to $control_outputs

# SPI READ TIMING
# spi_sclk falling to spi_miso valid is 40 ns at the pins, of which three core_clk periods go to
# the synchronizer's sampling and the two registers behind it. The 12.22 ns left is split into the
# board driver's edge, the input pad, its wire and the first stage's setup (1.8 ns), the spi_miso
# register's clock-to-output, its wire and the 4 mA pad at 10 pF (10.3 ns), and 0.12 ns for the
# clock skew between the two registers, which scripts/check_spi_timing.tcl adds to the sum.
set_max_delay 1.8 -ignore_clock_latency -from [get_ports spi_sclk]
set_max_delay 10.3 -ignore_clock_latency -to [get_ports spi_miso]

# TEST MODE
# Functional mode holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The line store macros run on their functional port; the broadcast BIST enable reaches each
# macro through a register in its wrapper, so only that last short wire is held here
set_case_analysis 0 [get_pins *u_macro/A_BIST_EN]
