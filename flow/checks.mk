# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each reads finished files and fails on a miss.
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
CHECKS_DIR ?= $(FLOW_DIR)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
# Spares used by a metal-only change, USED_SPARES=FILE, for the scan, spare and load checks
USED_SPARES ?=

.PHONY: check-scan check-reset check-em check-trunk check-layers check-clock-routes check-ir check-spares check-loads

check-scan: $(ROUTED_ODB) scripts/scan_shift_sim.py $(USED_SPARES)
	python3 scripts/scan_shift_sim.py $(ROUTED_ODB) --work $(CHECKS_DIR)/scan$(if $(USED_SPARES), --used-spares $(USED_SPARES))

check-reset: $(FLOW_DIR)/1_synth.v scripts/reset_xsim.py
	python3 scripts/reset_xsim.py $(FLOW_DIR)/1_synth.v --work $(CHECKS_DIR)/reset

# Writes em_summary.txt and em_report.csv, with the trunk's C V f current from check_trunk.tcl
check-em: $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv $(ROUTED_ODB) scripts/check_em.py \
  scripts/check_trunk.tcl
	python3 scripts/check_em.py $(SIGNOFF_DIR)/ir $(ROUTED_ODB) --trunk scripts/check_trunk.tcl --work $(CHECKS_DIR)/em

check-trunk: $(ROUTED_ODB) scripts/check_trunk.tcl
	CHECK_ODB=$(ROUTED_ODB) $(CHECK_OPENROAD) scripts/check_trunk.tcl

check-layers: $(ROUTED_ODB) scripts/check_layers.tcl
	CHECK_ODB=$(ROUTED_ODB) $(CHECK_OPENROAD) scripts/check_layers.tcl

# Global route stage's database too: CLOCK_ROUTES_ODB=$(FLOW_DIR)/5_1_grt.odb
CLOCK_ROUTES_ODB ?= $(ROUTED_ODB)
check-clock-routes: $(CLOCK_ROUTES_ODB) scripts/check_clock_routes.tcl
	CHECK_ODB=$(CLOCK_ROUTES_ODB) $(CHECK_OPENROAD) scripts/check_clock_routes.tcl

# Placement stage's database too: SPARES_ODB=$(FLOW_DIR)/3_place.odb. With SPARES_TABLE=FILE it
# also writes the groups' table for the integration notes, captioned with SPARES_RUN.
SPARES_ODB ?= $(ROUTED_ODB)
SPARES_TABLE ?=
SPARES_RUN ?=
check-spares: $(SPARES_ODB) scripts/check_spares.tcl $(USED_SPARES)
	CHECK_ODB=$(SPARES_ODB) SPARES_TABLE=$(SPARES_TABLE) SPARES_RUN="$(SPARES_RUN)" USED_SPARES=$(USED_SPARES) \
	  $(CHECK_OPENROAD) scripts/check_spares.tcl

check-loads: $(ROUTED_ODB) scripts/check_loads.tcl $(USED_SPARES)
	CHECK_ODB=$(ROUTED_ODB) USED_SPARES=$(USED_SPARES) $(CHECK_OPENROAD) scripts/check_loads.tcl

# Writes ir_summary.txt and a drop map per rail
check-ir: $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv scripts/check_ir.py
	python3 scripts/check_ir.py $(SIGNOFF_DIR)/report.json --ir $(SIGNOFF_DIR)/ir --work $(CHECKS_DIR)/ir

# Picture of the core_clk nets with the largest detours, drawn over the macros
CLOCK_PICTURE_ODB ?= $(FLOW_DIR)/5_1_grt.odb
CLOCK_PICTURE_NETS ?= 6
CLOCK_PICTURE ?= $(FLOW_DIR)/clock_routes.png
.PHONY: clock-picture
clock-picture: $(CLOCK_PICTURE_ODB) scripts/clock_route_picture.tcl scripts/clock_route_picture.py \
  scripts/check_clock_routes.tcl
	mkdir -p $(dir $(CLOCK_PICTURE))
	CHECK_ODB=$(CLOCK_PICTURE_ODB) PICTURE_NETS=$(CLOCK_PICTURE_NETS) PICTURE_TEXT=$(CLOCK_PICTURE:.png=.txt) \
	  $(CHECK_OPENROAD) scripts/clock_route_picture.tcl
	$(PYTHON_EXE) scripts/clock_route_picture.py $(CLOCK_PICTURE:.png=.txt) $(CLOCK_PICTURE)

# Core supply pad current, split by pad from the sign-off's grid currents, for the integration notes.
# The caption names the run, for example PAD_CURRENT_RUN="r14 (layout of a829678)".
PAD_CURRENT_RUN ?=
.PHONY: pad-current
pad-current: $(ROUTED_ODB) $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv \
  scripts/pad_current.tcl scripts/pad_current.py
	mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(ROUTED_ODB) PAD_TABLE=$(CHECKS_DIR)/supply_pads.txt $(CHECK_OPENROAD) scripts/pad_current.tcl
	python3 scripts/pad_current.py $(CHECKS_DIR)/supply_pads.txt $(SIGNOFF_DIR)/report.json --ir $(SIGNOFF_DIR)/ir \
	  --run "$(PAD_CURRENT_RUN)" --output $(CHECKS_DIR)/pad_current.rst

# NET DETOURS
# The ten signal nets whose routes run furthest over the spanning tree of their pins, on the guides
# at global route and on the wires of the final database, each with the worst setup slack at slow
# through it. A report without a bound. It reads the databases as they stand and rebuilds none.
NET_DETOURS_STAGES ?= 5_1_grt 6_final
NET_DETOURS_THREADS ?= 4
NET_DETOURS_FILES := $(foreach stage,$(NET_DETOURS_STAGES),$(CHECKS_DIR)/net_detours_$(stage).txt)

$(CHECKS_DIR)/net_detours_%.txt: scripts/report_net_detours.tcl flow/common.tcl $(SDC_FILE) FORCE
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	DETOUR_STAGE=$* DETOUR_OUTPUT=$@ NUM_CORES=$(NET_DETOURS_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(NET_DETOURS_THREADS) -log $(CHECKS_DIR)/net_detours_$*.log \
	  scripts/report_net_detours.tcl

.PHONY: net-detours
net-detours: $(NET_DETOURS_FILES)
	cat $^ > $(CHECKS_DIR)/net_detours.txt

# CLOCK GATES AT SYNTHESIS
# Synthesis stops when clock gating converts no register and when a gate's scan enable is not on
# test_mode. Two copies of the synthesis script show both: one asks for banks larger than any, the
# other leaves every new gate's SCE tied low. The target fails if either synthesis passes.
GATE_FAULT_DIR := $(CHECKS_DIR)/clock_gate_fault
.PHONY: check-clock-gates-fault
check-clock-gates-fault:
	rm -rf $(GATE_FAULT_DIR)
	mkdir -p $(GATE_FAULT_DIR)/banks $(GATE_FAULT_DIR)/scan_enable
	grep -q '^  yosys connect -port $$name SCE' flow/synth.tcl
	sed '/^  yosys connect -port $$name SCE/d' flow/synth.tcl > $(GATE_FAULT_DIR)/synth_scan_enable.tcl
	if FLOW_DIR=$(GATE_FAULT_DIR)/banks CLOCK_GATE_MIN_BANK=100000 yosys -q -l $(GATE_FAULT_DIR)/banks.log \
	  -c flow/synth.tcl > /dev/null 2>&1; then echo "check-clock-gates-fault: FAIL synthesis passed with no gate"; exit 1; fi
	grep -q "clock gating converted no register" $(GATE_FAULT_DIR)/banks.log || \
	  { echo "check-clock-gates-fault: FAIL synthesis failed, but not for want of gates"; exit 1; }
	if FLOW_DIR=$(GATE_FAULT_DIR)/scan_enable yosys -q -l $(GATE_FAULT_DIR)/scan_enable.log \
	  -c $(GATE_FAULT_DIR)/synth_scan_enable.tcl > /dev/null 2>&1; then \
	  echo "check-clock-gates-fault: FAIL synthesis passed with scan enables tied low"; exit 1; fi
	grep -q "Assertion failed: selection contains .* elements instead of the asserted" $(GATE_FAULT_DIR)/scan_enable.log || \
	  { echo "check-clock-gates-fault: FAIL synthesis failed, but not on the scan enable check"; exit 1; }
	@echo "check-clock-gates-fault: synthesis stops with no gate and with scan enables off test_mode"
