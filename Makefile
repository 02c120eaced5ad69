SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

# A settings file named on the command line overrides flow/config.mk
ifneq ($(SETTINGS),)
include $(SETTINGS)
endif

# The placer and the routers repeat a layout exactly only at the thread count that made it, and
# release 1.2 (run r20) was built with 13. A count given on the command line still wins.
RELEASE_THREADS := 13
NUM_CORES := $(RELEASE_THREADS)
FLOW_DIR ?= build/ahlen_vdec
RTL_FILES ?= $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json))
SDC_FILE ?= constraints/func.sdc

export DESIGN FLOW_DIR NUM_CORES RTL_FILES SDC_FILE FLOW_HOME PLATFORM_DIR SRAM
export TECH_LEF STDCELL_LEF IO_LEF BONDPAD_LEF SRAM_LEF
export STDCELL_LIB_SLOW STDCELL_LIB_FAST IO_LIB_SLOW IO_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_FAST
export SYNTH_KEEP_MODULES SYNTH_DONT_USE ABC_DRIVER_CELL ABC_LOAD_FF ABC_PERIOD_NS CLOCK_GATE_MIN_BANK
export CORE_UTILIZATION CELL_GROWTH CORE_ROWS MACRO_SIDE_MARGIN MACRO_PAIR_GAP MACRO_CENTRE_CHANNEL MACRO_HALO
export CORE_TO_PAD IO_LENGTH IO_BONDPAD_SIZE IO_SEALRING_OFFSET MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export CLOCK_TRUNK_LAYER CLOCK_ROOT_BUFFER CLOCK_TRUNK_MAX SCAN_CHAINS_CORE
export POWER_ESTIMATE_MW IR_BUDGET_PCT EM_DERATING RING_WIDTH RING_SPACING
export STRAP_WIDTH_TM1 STRAP_WIDTH_TM2 STRAP_PITCH STRAP_PITCH_TM2 RAIL_VIA_COLUMNS MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
export SPARE_LOGIC SPARE_FLOPS SPARE_REACH_UM SPARE_DESIGN_REACH_UM PLACE_NORTH
export MACRO_PIN_REACH_UM MACRO_PIN_BUFFER FLOW_MAX_SLEW_NS PLACE_DENSITY TIMING_DRIVEN ROUTABILITY_DRIVEN SETUP_MARGIN REPAIR_TNS_PERCENT SLEW_MARGIN CAP_MARGIN
export CLOCK_LEAF_REACH_UM CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER CTS_ROOT_INVERTER CTS_SINK_BUFFER CTS_DUMMY_LOADS CLOCK_TREE_FANOUT CLOCK_TREE_CELLS CLOCK_SPINE_BUFFER HOLD_MARGIN HOLD_SETUP_MARGIN RECOVER_POWER RECOVER_POWER_MARGIN CORNERS
export ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_METAL4 ROUTE_ADJUST_METAL5 CLOCK_ROUTES_STOP
export CLOCK_BALANCE_DELAYS CLOCK_BALANCE_STEP_NS CLOCK_BALANCE_SIZES CLOCK_BALANCE_LEVEL
export ANTENNA_ITERATIONS ANTENNA_MARGIN DETAIL_ROUTE_ITERATIONS FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN ECO_CLOCK_SLEW_NS ECO_PAD_SLEW_NS SCAN_INPUT_HOLD_NS SCAN_INPUT_DELAY_MAX LANE_HOLD_NS LANE_DELAY_MAX \
  INPUT_HOLD_NS INPUT_DELAY_MAX INPUT_PAD_BUFFER
export TMPDIR := /tmp
PYTHON_EXE ?= python3

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
COMMON := flow/common.tcl constraints/func.sdc constraints/common.sdc
LIBRARIES := $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEF) \
  $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIB_SLOW)
LIBRARIES_FAST := $(STDCELL_LIB_FAST) $(IO_LIB_FAST) $(SRAM_LIB_FAST)

# STAGE INPUTS
# Each stage reruns when the content of its inputs or settings changes, never on dates alone
SYNTH_VARS := DESIGN RTL_FILES SYNTH_KEEP_MODULES SYNTH_DONT_USE ABC_DRIVER_CELL ABC_LOAD_FF ABC_PERIOD_NS CLOCK_GATE_MIN_BANK
FLOORPLAN_VARS := FLOW_MAX_SLEW_NS CORE_UTILIZATION CELL_GROWTH CORE_ROWS MACRO_SIDE_MARGIN MACRO_PAIR_GAP MACRO_CENTRE_CHANNEL \
  MACRO_HALO CORE_TO_PAD IO_LENGTH IO_BONDPAD_SIZE IO_SEALRING_OFFSET MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  CLOCK_ROOT_BUFFER CLOCK_TRUNK_MAX SDC_FILE
PDN_VARS := FLOW_MAX_SLEW_NS POWER_ESTIMATE_MW IR_BUDGET_PCT EM_DERATING RING_WIDTH RING_SPACING STRAP_WIDTH_TM1 \
  STRAP_WIDTH_TM2 STRAP_PITCH STRAP_PITCH_TM2 RAIL_VIA_COLUMNS MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
GLOBAL_PLACE_VARS := FLOW_MAX_SLEW_NS PLACE_DENSITY SETUP_MARGIN REPAIR_TNS_PERCENT TIMING_DRIVEN ROUTABILITY_DRIVEN SCAN_CHAINS_CORE \
  MACRO_HALO SPARE_LOGIC SPARE_FLOPS SPARE_REACH_UM SPARE_DESIGN_REACH_UM PLACE_NORTH
PLACE_VARS := FLOW_MAX_SLEW_NS PLACE_DENSITY SETUP_MARGIN REPAIR_TNS_PERCENT MACRO_HALO MACRO_PIN_REACH_UM MACRO_PIN_BUFFER
CTS_VARS := FLOW_MAX_SLEW_NS CLOCK_LEAF_REACH_UM CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER CTS_ROOT_INVERTER CTS_SINK_BUFFER CTS_DUMMY_LOADS CLOCK_TREE_FANOUT CLOCK_TREE_CELLS CLOCK_SPINE_BUFFER \
  SETUP_MARGIN REPAIR_TNS_PERCENT SLEW_MARGIN CAP_MARGIN HOLD_MARGIN HOLD_SETUP_MARGIN RECOVER_POWER RECOVER_POWER_MARGIN CLOCK_BALANCE_DELAYS CORNERS
LANE_VARS := FLOW_MAX_SLEW_NS LANE_HOLD_NS LANE_DELAY_MAX INPUT_HOLD_NS INPUT_DELAY_MAX INPUT_PAD_BUFFER
GLOBAL_ROUTE_VARS := FLOW_MAX_SLEW_NS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 \
  ROUTE_ADJUST_METAL3 ROUTE_ADJUST_METAL4 ROUTE_ADJUST_METAL5 ANTENNA_ITERATIONS ANTENNA_MARGIN CORNERS \
  SETUP_MARGIN SLEW_MARGIN CAP_MARGIN HOLD_MARGIN HOLD_SETUP_MARGIN
DETAIL_ROUTE_VARS := FLOW_MAX_SLEW_NS FILL_CELLS DETAIL_ROUTE_ITERATIONS ANTENNA_ITERATIONS ANTENNA_MARGIN
ECO_VARS := $(DETAIL_ROUTE_VARS) CLOCK_BALANCE_DELAYS CLOCK_BALANCE_STEP_NS CLOCK_BALANCE_SIZES CLOCK_BALANCE_LEVEL ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN ECO_CLOCK_SLEW_NS ECO_PAD_SLEW_NS SCAN_INPUT_HOLD_NS SCAN_INPUT_DELAY_MAX CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Each make writes the list to a file of its own and renames it into place only if it differs, so
# that two makes on one build folder (release 1.2's sign-off beside the revision's) never share or
# delete each other's file
define stage_inputs
$(FLOW_DIR)/$(1).inputs: $(2) FORCE | $(FLOW_DIR)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); $(foreach v,$(3),printf '%s\n' '$(v)=$($(v))';) } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stage_inputs,synth,flow/synth.tcl $(RTL_FILES) $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIB_SLOW),$(SYNTH_VARS)))
$(eval $(call stage_inputs,floorplan,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl $(COMMON) $(LIBRARIES),$(FLOORPLAN_VARS)))
$(eval $(call stage_inputs,pdn,$(FLOW_DIR)/2_1_floorplan.odb flow/pdn.tcl $(COMMON),$(PDN_VARS)))
$(eval $(call stage_inputs,global_place,$(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl $(COMMON),$(GLOBAL_PLACE_VARS)))
$(eval $(call stage_inputs,place,$(FLOW_DIR)/3_1_global_place.odb flow/place.tcl $(COMMON),$(PLACE_VARS)))
$(eval $(call stage_inputs,cts,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/power_recovery.tcl $(COMMON) $(LIBRARIES_FAST),$(CTS_VARS)))
$(eval $(call stage_inputs,lanes,$(FLOW_DIR)/4_1_cts.odb flow/lanes.tcl flow/input_hold.tcl flow/inputs_slow.tcl $(COMMON),$(LANE_VARS)))
$(eval $(call stage_inputs,global_route,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/global_route_common.tcl flow/global_route_repair.tcl flow/clock_trunk.tcl scripts/check_clock_routes.tcl $(COMMON),$(GLOBAL_ROUTE_VARS)))
$(eval $(call stage_inputs,detail_route,$(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(COMMON),$(DETAIL_ROUTE_VARS)))
$(eval $(call stage_inputs,eco,$(FLOW_DIR)/5_route.odb flow/eco_extract.tcl flow/eco_scan.tcl flow/eco.tcl flow/clock_balance.tcl flow/eco_common.tcl flow/eco_hold.tcl flow/eco_setup.tcl constraints/shift.sdc $(COMMON),$(ECO_VARS)))
$(eval $(call stage_inputs,final,$(FLOW_DIR)/5_2_eco.odb flow/final.tcl $(COMMON),))
$(eval $(call stage_inputs,gds,$(FLOW_DIR)/6_final.odb flow/gds.py,))

$(FLOW_DIR):
	mkdir -p $@

# Each stage logs its wall time
define timed
	@start=$$(date +%s.%N); $(2); \
	printf '%-14s %8.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc) >> $(FLOW_DIR)/runtime.txt

endef

# STAGES
.PHONY: synth floorplan place cts route eco final gds reports picture signoff ci ci-place check-floorplan clean FORCE
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	$(call timed,synth,yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call timed,floorplan,$(OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/pdn.inputs
	$(call timed,pdn,$(OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call timed,global_place,$(OPENROAD) -log $(FLOW_DIR)/global_place.log flow/global_place.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.inputs
	$(call timed,place,$(OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl)

cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.png $(FLOW_DIR)/4_cts_slow.rpt $(FLOW_DIR)/4_cts_fast.rpt
route: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.png
eco: $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_slow.rpt $(FLOW_DIR)/6_final_fast.rpt
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.inputs
	$(call timed,cts,$(OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts.tcl)
	$(call timed,power_recovery,$(OPENROAD) -log $(FLOW_DIR)/power_recovery.log flow/power_recovery.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/lanes.inputs
	$(call timed,lanes,$(OPENROAD) -log $(FLOW_DIR)/lanes.log flow/lanes.tcl)
	$(call timed,inputs_slow,$(OPENROAD) -log $(FLOW_DIR)/inputs_slow.log flow/inputs_slow.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/global_route.inputs
	$(call timed,global_route,$(OPENROAD) -log $(FLOW_DIR)/global_route.log flow/global_route.tcl)
	$(call timed,grt_repair,$(OPENROAD) -log $(FLOW_DIR)/global_route_repair.log flow/global_route_repair.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/detail_route.inputs
	$(call timed,detail_route,$(OPENROAD) -log $(FLOW_DIR)/detail_route.log flow/detail_route.tcl)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/eco.inputs
	$(call timed,eco_extract,$(OPENROAD) -log $(FLOW_DIR)/eco_extract.log flow/eco_extract.tcl)
	$(call timed,eco_scan,$(OPENROAD) -log $(FLOW_DIR)/eco_scan.log flow/eco_scan.tcl)
	$(call timed,eco,$(OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl)
	$(call timed,eco_hold,$(OPENROAD) -log $(FLOW_DIR)/eco_hold.log flow/eco_hold.tcl)
	$(call timed,eco_setup,$(OPENROAD) -log $(FLOW_DIR)/eco_setup.log flow/eco_setup.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.inputs
	$(call timed,final,$(OPENROAD) -log $(FLOW_DIR)/final.log flow/final.tcl)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.inputs
	$(call timed,gds,$(PYTHON_EXE) flow/gds.py)

# LAYOUT PICTURES AND REPORTS
# Each stage's picture comes from its DEF; timing is reported one corner a session
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $*

$(FLOW_DIR)/%_slow.rpt: $(FLOW_DIR)/%.odb flow/report.tcl
	REPORT_STAGE=$* REPORT_CORNER=slow $(OPENROAD) -log $(FLOW_DIR)/report_$*_slow.log flow/report.tcl

$(FLOW_DIR)/%_fast.rpt: $(FLOW_DIR)/%.odb flow/report.tcl
	REPORT_STAGE=$* REPORT_CORNER=fast $(OPENROAD) -log $(FLOW_DIR)/report_$*_fast.log flow/report.tcl

reports: $(foreach stage,3_place 4_cts 6_final,$(FLOW_DIR)/$(stage)_slow.rpt $(FLOW_DIR)/$(stage)_fast.rpt)

# The README's picture of the final layout
picture: $(FLOW_DIR)/6_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py 6_final runs/layout.png 640

# SIGN-OFF
# The full run reads 1_synth.v, 6_final.odb and 6_final.gds of this build
SIGNOFF_DIR ?= build/signoff
# SIGNOFF_FLAGS=--record on a passing run writes its figures to runs/signoff.csv for the record check
SIGNOFF_FLAGS ?=
# The project's own checks run whatever the command's verdict, and the target fails if either does.
# Those that read only the layout run beside the command, four at a time; the EM, IR, view and pad current checks
# read its extraction and supply analysis and follow it. The command's output is printed when it ends.
SIGNOFF_LAYOUT_CHECKS := check-scan check-reset check-reset-final check-bist check-trunk check-layers check-clock-routes check-spares \
  check-loads check-spread check-bist-planted check-chroma check-field pinout check-spi-timing check-soft-reset-clears
# The run's name, such as r18, goes into the captions of its tables: make signoff RUN_NAME=r18
RUN_NAME ?=
signoff: $(FLOW_DIR)/6_final.gds reports
	@test -n "$(RUN_NAME)" || { echo "name the run: make signoff RUN_NAME=..."; exit 1; }
	mkdir -p $(SIGNOFF_DIR); \
	status=0; \
	signoff run signoff/ahlen_vdec.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full > $(SIGNOFF_DIR)/full.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory --output-sync=target -k -j 4 $(SIGNOFF_LAYOUT_CHECKS) SIGNOFF_DIR=$(SIGNOFF_DIR)/full || status=1; \
	wait $$run || status=$$?; \
	cat $(SIGNOFF_DIR)/full.log; \
	$(MAKE) --no-print-directory -k check-em check-ir views pad-current SIGNOFF_DIR=$(SIGNOFF_DIR)/full \
	  PAD_CURRENT_RUN="$(RUN_NAME) (layout of $$(git rev-parse --short HEAD))" || status=1; \
	exit $$status

# The function checks, the flow through placement, the early sign-off and the floorplan targets
ci:
	signoff run signoff/ahlen_vdec.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_function
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory place
	signoff run signoff/ahlen_vdec.toml --early $(FLOW_DIR)/3_place.odb --out $(SIGNOFF_DIR)/ci_early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-chroma check-field

# CONTINUOUS INTEGRATION
# Synthesis through global placement, then the constraint, macro and supply checks and the floorplan targets
ci-place: $(FLOW_DIR)/3_1_global_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/ci_place.log flow/ci_check.tcl

CHECK_ODB ?= $(FLOW_DIR)/3_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# CHROMA LEFT IN LUMA
.PHONY: check-chroma
check-chroma:
	python3 scripts/check_chroma_in_luma.py

# WHOLE-FIELD BENCH RUN
# The field run simulates 22 ms, more than the sign-off runs together, so the bench does not run it
FIELD_DIR ?= $(FLOW_DIR)/checks/field
.PHONY: check-field
check-field:
	mkdir -p $(FIELD_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL --timescale 1ns/1ps \
	  -j 2 -MAKEFLAGS OPT_FAST=-O2 --top-module vdec_tb -Mdir $(FIELD_DIR)/obj -o vdec_tb \
	  $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM).v \
	  $(RTL_FILES) $$(jq -r '.bench.files[]' design.json) > $(FIELD_DIR)/build.log 2>&1
	$(FIELD_DIR)/obj/vdec_tb +test=field +period_ns=9.259 > $(FIELD_DIR)/field.log
	grep -E "^channel|^BENCH" $(FIELD_DIR)/field.log
	@! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(FIELD_DIR)/field.log
	@grep -q -x "BENCH PASS" $(FIELD_DIR)/field.log
	@echo "check-field: the field run passes"

clean:
	rm -rf $(FLOW_DIR)/*.inputs $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sdc $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds \
	  $(FLOW_DIR)/*.rpt $(FLOW_DIR)/*.png $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.v

# The project's own checks, the hand-off views and the pinout need FLOW_DIR and DESIGN above
include flow/checks.mk
include flow/bist.mk
include flow/reset_final.mk
include flow/views.mk
include flow/pinout.mk
include flow/stage_timing.mk
include flow/release.mk
include flow/pictures.mk
