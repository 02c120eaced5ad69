include = "signoff/ahlen_vdec.limits.toml"
design = "design.json"
patience = 12

[files]
synth = "build/ahlen_vdec/1_synth.v"
odb = "build/ahlen_vdec/6_final.odb"
gds = "build/ahlen_vdec/6_final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SPARE CELLS
# No check of the sign-off reports the 94 spare groups (spare_g000 to spare_g093): structure, equiv,
# rtl, constrained, clocks and electrical pass with them in runs r18 and r20, so no entry lists them

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# TIMING
[[timing.macro_pin]]
name = ["u_pad_lane*_d*/pad", "u_pad_lane*_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's load (5 pF, 10 pF on spi_miso) lies above the output pads' Liberty limits for capacitance and slew, while their delay tables reach it"

# Scan shift runs from the tester at 20 MHz, with 10 ns on each side of the chip
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The board drives control inputs like a 4 mA pad and every other input like a 16 mA pad, and
# loads each output with 5 pF, spi_miso with the 10 pF of the interface's SPI timing
[[timing.port]]
name = "spi_miso"
load_ff = 10000

[[timing.port]]
name = "rst_n"
driver = "sg13g2_IOPadOut4mA"

[[timing.port]]
name = "spi_*"
driver = "sg13g2_IOPadOut4mA"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_IOPadOut4mA"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_IOPadOut4mA"

[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"
load_ff = 5000

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi_regs.u_serial.u_sync.meta"]
reason = "the SPI pins are oversampled by core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_out_fifo[*].u_out_fifo.read_gray", "u_core.g_out_fifo[*].u_out_fifo.write_gray", "u_core.u_afe_fifo.read_gray", "u_core.u_afe_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit from a flop of its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.g_lane_reset[*].u_lane_reset.held", "u_core.g_lane_reset[*].u_lane_reset.meta", "u_core.u_afe_reset.held", "u_core.u_afe_reset.meta", "u_core.u_core_reset.held", "u_core.u_core_reset.meta"]
reason = "the chip reset is asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi_regs.afe_reset", "u_core.u_spi_regs.lane_reset"]
reason = "soft resets from the registers clear the AFE and lane reset synchronizers, which release on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane_reset[*].u_lane_reset.held", "u_core.u_afe_reset.held"]
to = ["u_core.g_lane_reset[*].u_lane_release_sync.meta", "u_core.u_afe_release_sync.meta"]
reason = "the AFE and lane resets reach the core side of their FIFOs as a level through a two-stage synchronizer, which holds the synchronous clear until that side is released"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe_fifo.even_words", "u_core.u_afe_fifo.odd_words"]
to = ["u_core.u_afe_fifo.core_word0", "u_core.u_afe_fifo.core_word1"]
reason = "input FIFO words, loaded into the core's head registers only when the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_out_fifo[*].u_out_fifo.entries"]
to = ["u_core.g_out_fifo[*].u_out_fifo.lane_data"]
reason = "output FIFO entries, loaded into the lane's head register only when the synchronized write pointer shows them"

[[crossing]]
scheme = "other"
modes = ["bist"]
from = ["afe_ch*_d"]
to = ["u_core.u_afe_capture.fall_bits", "u_core.u_afe_capture.rise_bits"]
reason = "the BIST mode times the memories' BIST path; the AFE pins carry no data that it uses and are bounded as asynchronous inputs"

[[crossing]]
scheme = "other"
modes = ["bist"]
from = ["u_core.g_out_lane[*].u_out_lane.even_held", "u_core.g_out_lane[*].u_out_lane.u_odd.lane_byte"]
to = ["lane0_d", "lane1_d", "lane2_d"]
reason = "the BIST mode times the memories' BIST path; the lanes are bounded as asynchronous outputs there"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, their chains and the scan output multiplexers ahead of the lane 0 pads are added by the flow after synthesis"

# GOALS
# Setup at slow keeps 2% of the 9.259 ns period, the spread that the record check allows a slack
# between runs, so that a rerun cannot take the block negative
[[goal]]
figure = "setup_slack_ns"
min = 0.185

# Power on the workload at typical, release 1.5: the clock network 10% below release 1.4's
# 17.55 mW (run r37), which the register trees built to the clocking plan are to give, and the
# whole chip below release 1.4's 113.31 mW by that saving less a margin
[[goal]]
figure = "power_mw"
max = 112.0

[[goal]]
figure = "clock_power_mw"
max = 15.8
