include = "signoff/ahlen_vdec.limits.toml"
design = "design.json"
patience = 6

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

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# TIMING
[[timing.macro_pin]]
name = ["u_pad_lane*_d*/pad", "u_pad_lane*_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 5 pF load lies above the output pads' Liberty limits for capacitance and slew, while their delay tables reach it"

# Scan shift runs from the tester at 20 MHz, with 10 ns on each side of the chip
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The board drives control inputs like a 4 mA pad and every other input like a 16 mA pad, and
# loads each output with 5 pF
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
