# BIST CLOCKS
# Memory BIST runs at the functional core rate; the other domains keep their periods
create_clock -name core_clk -period 9.259 [get_ports core_clk]
create_clock -name afe_clk -period 27.777 [get_ports afe_clk]
create_clock -name out_clk -period 27.777 [get_ports out_clk]

# MARGINS AND BOARD
source [file join [file dirname [info script]] common.sdc]

# PORTS
# No port takes part in BIST, so every input is treated as asynchronous and bounded
set inputs [get_ports {afe_ch*_d* rst_n spi_sclk spi_cs_n spi_mosi scan_en}]
set_input_delay 0.0 -clock core_clk $inputs
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {afe_ch*_d* rst_n spi_cs_n spi_mosi scan_en}]
set_false_path -hold -from $inputs
set outputs [get_ports {lane*_d* lane*_clk spi_miso irq}]
set_output_delay 0.0 -clock core_clk $outputs
set_max_delay 9.259 -ignore_clock_latency -to [get_ports {lane*_d* lane*_clk irq}]
set_false_path -hold -to $outputs

# SPI READ TIMING
# The host reads the BIST status over SPI while BIST runs, so the read keeps the functional mode's
# bounds on its two pins
set_max_delay 1.8 -ignore_clock_latency -from [get_ports spi_sclk]
set_max_delay 10.3 -ignore_clock_latency -to [get_ports spi_miso]

# The lane data pins leave through the delay cells that set their hold against the forwarded clock
# in functional mode, which took them to 12.6 ns in the layout of f091cc4. They carry no BIST data,
# so they are bounded by one out_clk period.
set_max_delay 27.777 -ignore_clock_latency -to [get_ports lane*_d*]

# CLOCK CROSSINGS
# Same synchronized crossings as in functional mode, bounded by one core_clk period
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
# Synchronizers take any phase, so the crossings carry no hold check
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]

# TEST MODE
# BIST is a functional mode with the macros' BIST ports selected
set_case_analysis 0 [get_ports test_mode]

# The broadcast BIST enable reaches each macro through a register in its wrapper, so only that
# last short wire is held here
set_case_analysis 1 [get_pins *u_macro/A_BIST_EN]
