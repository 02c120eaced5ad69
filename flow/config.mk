# DESIGN
DESIGN := ahlen_vdec
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_1024x32_c2_bm_bist

# LIBRARIES
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF := $(PLATFORM_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEF := $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
SRAM_LIB_SLOW := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_FAST := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# SYNTHESIS
SYNTH_KEEP_MODULES :=
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_FF := 6.0
# ABC sees no clock-to-output, setup or wire, and at the full period it trades fast adders
# for ripple chains that later miss; 7 ns leaves room for those.
ABC_PERIOD_NS := 7.0
# core_clk registers that share a load enable get a clock gate in banks of at least this many. On
# release 1.3's workload a register's clock pin and leaf share took 5.4 uW and a gate 1.6 uW plus
# 8.9 uW per unit of enable duty, and every bank of two or more saved more than its gate costs.
CLOCK_GATE_MIN_BANK := 2

# FLOORPLAN
# Macro columns fix the core width, utilization its height
CORE_UTILIZATION := 0.56
CELL_GROWTH := 1.25
# Releases 1.0 to 1.3 sized the core from their cells, and releases 1.4 and 1.5 kept release 1.3's
# 617 rows (2,332.26 um). The decoder repairs of release 1.6 grew the cells past what 617 rows hold
# at 56% (placed, 58.1% in trial t39), so the core is sized from the cells again.
CORE_ROWS :=
MACRO_SIDE_MARGIN := 80
MACRO_PAIR_GAP := 40
MACRO_CENTRE_CHANNEL := 200
MACRO_HALO := 10
CORE_TO_PAD := 50
IO_LENGTH := 180
IO_BONDPAD_SIZE := 70
IO_SEALRING_OFFSET := 70
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal5
CLOCK_TRUNK_LAYER := TopMetal1
CLOCK_ROOT_BUFFER := sg13g2_buf_16
CLOCK_TRUNK_MAX := 300

# SCAN
SCAN_CHAINS_CORE := 6
SCAN_FLOP_MAP := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# POWER GRID
POWER_ESTIMATE_MW := 150
IR_BUDGET_PCT := 1.6
EM_DERATING := 0.6
RING_WIDTH := 12
RING_SPACING := 3
# Each net's TopMetal1 strap every 28 um keeps Metal1 rails within their derated current limit
STRAP_WIDTH_TM1 := 4
STRAP_WIDTH_TM2 := 10
STRAP_PITCH := 28
STRAP_PITCH_TM2 := 150
RAIL_VIA_COLUMNS := 4
MACRO_STRAP_WIDTH := 4
MACRO_STRAP_PITCH := 40

# REPAIR
# Slew limit of the flow's own repairs, in place of the kit's 2.5 ns
FLOW_MAX_SLEW_NS := 0.6

# SPARE CELLS
# Each group holds cells of count given after the colon; its inputs are tied low through tie
# cells of its own. Groups lie within SPARE_DESIGN_REACH_UM of every free point by construction,
# which leaves room to the SPARE_REACH_UM that no register may exceed.
SPARE_LOGIC := sg13g2_inv_2:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_mux2_1:1 \
  sg13g2_xor2_1:1 sg13g2_buf_4:1
SPARE_FLOPS := sg13g2_sdfrbpq_1:2
SPARE_REACH_UM := 200
SPARE_DESIGN_REACH_UM := 190

# PLACEMENT
# Modules, by instance name prefix, whose registers stay north of the middle macro row
PLACE_NORTH := u_core.u_resampler
PLACE_DENSITY := 0.70
TIMING_DRIVEN := 0
ROUTABILITY_DRIVEN := 1
SETUP_MARGIN := 0.1
REPAIR_TNS_PERCENT := 10
# A line store macro input whose driver lies farther than this gets a buffer beside the macro
MACRO_PIN_REACH_UM := 60
MACRO_PIN_BUFFER := sg13g2_buf_2
# Percent of the slew and capacitance limits that repair after the tree and after global routing
# keeps in reserve for the extracted wires
SLEW_MARGIN := 20
CAP_MARGIN := 20

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUF_DISTANCE := 200
CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER := sg13g2_buf_8
CTS_ROOT_INVERTER := sg13g2_inv_8
# A leaf buffer drives up to eight register clock pins within 60 um, about 0.03 pF, where a buf_2
# gives 0.07 ns of slew at typical. Release 1.3's 1,201 buf_4 leaves took 4.4 mW of internal power.
CTS_SINK_BUFFER := sg13g2_buf_2
CTS_DUMMY_LOADS := 1
# Register trees from the leaves up, as derived in the specification's clock tree plan
CLOCK_TREE_FANOUT := 5 5 8 8 8
CLOCK_TREE_CELLS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16
# A leaf sink farther than this from its leaf driver gets a buffer of its own group
CLOCK_LEAF_REACH_UM := 150
CLOCK_SPINE_BUFFER := sg13g2_buf_16
HOLD_MARGIN := 0.05
# Setup slack that power recovery leaves on every path it sizes down: the sign-off's goal of
# 0.185 ns and about 0.1 ns of spread between a placement estimate and the routed extraction
RECOVER_POWER := 1
RECOVER_POWER_MARGIN := 0.3
# Setup slack that hold repair before routing leaves on any path it delays
HOLD_SETUP_MARGIN := 0.2
CORNERS := slow fast

# LANE OUTPUTS
# Lane data changes at least this long after its forwarded clock edge at the fast corner
LANE_HOLD_NS := 0.65
LANE_DELAY_MAX := 14

# INPUT HOLD
# Hold slack kept at fast and at slow on every input, for the step from placement estimates to
# extracted parasitics. A late input's pad first gets a buffer of its own for the long wire. With
# 0.1 ns kept, the routed layout of ddab70b missed by 0.401 ns at slow. Setup has room for the
# delay, since each edge's data arrives 6 ns after it and is taken at the next edge, 13.9 ns later.
INPUT_HOLD_NS := 0.6
INPUT_DELAY_MAX := 9
INPUT_PAD_BUFFER := sg13g2_buf_8

# ROUTING
# Metal2 carries most pin access, so it keeps the most reserve
ROUTE_ADJUST_METAL1 := 0.3
ROUTE_ADJUST_METAL2 := 0.65
ROUTE_ADJUST_METAL3 := 0.5
ROUTE_ADJUST_METAL4 := 0.15
ROUTE_ADJUST_METAL5 := 0.15
ANTENNA_ITERATIONS := 5
# A clock net led far round stops the flow at global routing
CLOCK_ROUTES_STOP := 1
ANTENNA_MARGIN := 10
DETAIL_ROUTE_ITERATIONS := 64
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO ON THE ROUTED DATABASE
# Margins of the repair on the extracted wires, whose capacitance is scaled as in the sign-off.
# The ECO repairs what the sign-off would miss and little more: with 0.1 ns of hold and 15% of
# electrical margin it sent 821 nets back to the router in r09, with 0.02 ns and none 92 nets, and
# the sign-off then passed every slack, slew and load item. Setup keeps 0.25 ns, since the final
# extraction can read less than the repair's own timing: in r44 the second round reached 0.215 ns
# and the final database had 0.180 ns, under the sign-off's goal of 0.185 ns.
ECO_SETUP_MARGIN := 0.25
ECO_HOLD_MARGIN := 0.02
ECO_ELECTRICAL_MARGIN := 0
# A clock net's driver grows one size where a register clock pin's slew at slow exceeds the first
# figure, or a pad input's exceeds the second, with 0.5 ns left to the pad's 2.5 ns limit. The
# sign-off's 150 ps at typical is about 0.245 ns at slow: in r33 six pins behind one buf_2 leaf read
# 0.2535 ns at slow on the final extraction and 155.5 ps at typical in the sign-off, and the first
# ECO round, at 0.25 ns, had not grown their leaf.
ECO_CLOCK_SLEW_NS := 0.22
ECO_PAD_SLEW_NS := 2.0
# Clock balance on the routed database: a unit at least half a step early gets one delay element
# of these cells in front of its root (a buf_2 added 0.159 ns to the south register tree of r17's
# routed layout), and the unit's first tree buffer may take these sizes
CLOCK_BALANCE_DELAYS := sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
CLOCK_BALANCE_STEP_NS := 0.15
CLOCK_BALANCE_LEVEL := 1
CLOCK_BALANCE_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Hold slack kept in shift on each core_clk chain's scan input, at slow on the extracted wires. The
# clock balance that follows moves a unit's clock up to 0.49 ns later (r39), and in r39 a scan input
# left here with 0.367 ns kept 0.006 ns at slow and -0.033 ns at typical and fast after it.
SCAN_INPUT_HOLD_NS := 0.6
SCAN_INPUT_DELAY_MAX := 8
