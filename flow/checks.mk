# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each reads finished files and fails on a miss.
# Recipe lines that hold a failure message are not echoed, so that a passing log shows none.
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
CHECKS_DIR ?= $(FLOW_DIR)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1
# Spares used by a metal-only change, USED_SPARES=FILE, for the scan, spare and load checks
USED_SPARES ?=

.PHONY: check-scan check-reset check-em check-trunk check-layers check-clock-routes check-ir check-spares check-loads check-spread check-spread-planted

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

# CLOCK ARRIVAL SPREAD
# core_clk arrival at slow over the registers that the clock balance owns, gated ones included, on
# the slow extraction written beside the final database. Spare flops are reported apart.
SPREAD_SPEF ?= $(basename $(ROUTED_ODB))_slow.spef
SPREAD_BOUND_NS ?= 0.55
check-spread: $(ROUTED_ODB) $(SPREAD_SPEF) scripts/check_spread.tcl flow/common.tcl $(SDC_FILE)
	CHECK_ODB=$(ROUTED_ODB) SPREAD_SPEF=$(SPREAD_SPEF) SPREAD_BOUND_NS=$(SPREAD_BOUND_NS) \
	  SPREAD_REPORT=$(CHECKS_DIR)/spread/spread.txt NUM_CORES=1 $(CHECK_OPENROAD) scripts/check_spread.tcl

# The spread check must fail on a copy of the final database with delay cells in front of one
# register's clock pin, and name that register as the latest. The copy is deleted once it has.
SPREAD_PLANTED_DIR := $(CHECKS_DIR)/spread_planted
check-spread-planted: $(ROUTED_ODB) $(SPREAD_SPEF) scripts/check_spread.tcl scripts/plant_late_register.tcl flow/common.tcl
	rm -rf $(SPREAD_PLANTED_DIR)
	mkdir -p $(SPREAD_PLANTED_DIR)
	CHECK_ODB=$(ROUTED_ODB) SPREAD_SPEF=$(SPREAD_SPEF) SPREAD_BOUND_NS=$(SPREAD_BOUND_NS) PLANTED_DIR=$(SPREAD_PLANTED_DIR) \
	  NUM_CORES=1 $(CHECK_OPENROAD) scripts/plant_late_register.tcl
	@if $(MAKE) --no-print-directory check-spread ROUTED_ODB=$(SPREAD_PLANTED_DIR)/6_final.odb \
	  SPREAD_SPEF=$(SPREAD_PLANTED_DIR)/6_final_slow.spef CHECKS_DIR=$(SPREAD_PLANTED_DIR) > $(SPREAD_PLANTED_DIR)/check.log 2>&1; then \
	  cat $(SPREAD_PLANTED_DIR)/check.log; echo "check-spread-planted: FAIL the check passed the planted register"; exit 1; fi
	@register=$$(cat $(SPREAD_PLANTED_DIR)/register.txt); \
	grep "^spread: FAIL core_clk arrival spread" $(SPREAD_PLANTED_DIR)/check.log | grep -q -F "latest $$register/CLK at" || \
	  { cat $(SPREAD_PLANTED_DIR)/check.log; echo "check-spread-planted: FAIL the check failed, but not on $$register"; exit 1; }
	grep -E "^(balance owns|Spread) " $(SPREAD_PLANTED_DIR)/check.log
	rm $(SPREAD_PLANTED_DIR)/6_final.odb $(SPREAD_PLANTED_DIR)/6_final_slow.spef
	@echo "check-spread-planted: the check fails with $$(cat $(SPREAD_PLANTED_DIR)/register.txt) delayed past the bound"

# SPI READ TIMING
# spi_sclk falling at its pin to spi_miso valid at its pin at 10 pF, through the synchronizer, against
# the interface's 40 ns, in one session a corner. The routed database is extracted in each session.
# A netlist can be given instead, with SPI_TIMING_SPEF naming its extraction ({corner} in the path
# for the sign-off's corner name) or empty for pin loads and ideal clocks.
SPI_TIMING_DESIGN ?= $(ROUTED_ODB)
SPI_TIMING_SPEF ?=
SPI_TIMING_BOUND_NS ?= 40.0
SPI_TIMING_MIN_NS ?= 18.0
SPI_TIMING_DIR ?= $(CHECKS_DIR)/spi_timing
.PHONY: check-spi-timing
check-spi-timing: $(SPI_TIMING_DESIGN) scripts/check_spi_timing.tcl flow/common.tcl constraints/func.sdc constraints/common.sdc
	mkdir -p $(SPI_TIMING_DIR)
	rm -f $(SPI_TIMING_DIR)/*.txt
	@status=0; \
	for corner in slow typ fast; do \
	  SPI_TIMING_CORNER=$$corner SPI_TIMING_DESIGN=$(SPI_TIMING_DESIGN) SPI_TIMING_SPEF='$(SPI_TIMING_SPEF)' \
	    SPI_TIMING_BOUND_NS=$(SPI_TIMING_BOUND_NS) SPI_TIMING_MIN_NS=$(SPI_TIMING_MIN_NS) SPI_TIMING_OUTPUT=$(SPI_TIMING_DIR)/$$corner.txt SDC_FILE=constraints/func.sdc \
	    NUM_CORES=1 $(CHECK_OPENROAD) -log $(SPI_TIMING_DIR)/$$corner.log scripts/check_spi_timing.tcl > $(SPI_TIMING_DIR)/$$corner.out 2>&1 || status=1; \
	  grep -h "^spi timing" $(SPI_TIMING_DIR)/$$corner.log || { echo "spi timing $$corner: FAIL the session printed no result"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-spi-timing: FAIL"; exit 1; fi; \
	printf '%-5s %-24s %7s %7s %11s %7s %7s %8s %8s\n' corner parasitics input sample periods skew output figure bound; \
	cat $(SPI_TIMING_DIR)/slow.txt $(SPI_TIMING_DIR)/typ.txt $(SPI_TIMING_DIR)/fast.txt; \
	echo "check-spi-timing: spi_sclk falling to spi_miso valid within $(SPI_TIMING_BOUND_NS) ns and no change before $(SPI_TIMING_MIN_NS) ns at every corner"

# The soft resets' assertion reaches core_clk registers through timed paths alone
CLEARS_NETLIST ?= $(FLOW_DIR)/6_final.v
.PHONY: check-soft-reset-clears
check-soft-reset-clears: $(CLEARS_NETLIST) scripts/check_soft_reset_clears.tcl constraints/func.sdc constraints/common.sdc
	mkdir -p $(CHECKS_DIR)
	CHECK_NETLIST=$(CLEARS_NETLIST) SDC_FILE=constraints/func.sdc sta -no_init -no_splash -threads 1 -exit \
	  scripts/check_soft_reset_clears.tcl > $(CHECKS_DIR)/soft_reset_clears.log 2>&1 || \
	  { grep "^soft reset\|^  untimed\|Error" $(CHECKS_DIR)/soft_reset_clears.log; exit 1; }
	@grep "^soft reset" $(CHECKS_DIR)/soft_reset_clears.log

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
	@if FLOW_DIR=$(GATE_FAULT_DIR)/banks CLOCK_GATE_MIN_BANK=100000 yosys -q -l $(GATE_FAULT_DIR)/banks.log \
	  -c flow/synth.tcl > /dev/null 2>&1; then echo "check-clock-gates-fault: FAIL synthesis passed with no gate"; exit 1; fi
	@grep -q "clock gating converted no register" $(GATE_FAULT_DIR)/banks.log || \
	  { echo "check-clock-gates-fault: FAIL synthesis failed, but not for want of gates"; exit 1; }
	@if FLOW_DIR=$(GATE_FAULT_DIR)/scan_enable yosys -q -l $(GATE_FAULT_DIR)/scan_enable.log \
	  -c $(GATE_FAULT_DIR)/synth_scan_enable.tcl > /dev/null 2>&1; then \
	  echo "check-clock-gates-fault: FAIL synthesis passed with scan enables tied low"; exit 1; fi
	@grep -q "Assertion failed: selection contains .* elements instead of the asserted" $(GATE_FAULT_DIR)/scan_enable.log || \
	  { echo "check-clock-gates-fault: FAIL synthesis failed, but not on the scan enable check"; exit 1; }
	@echo "check-clock-gates-fault: synthesis stops with no gate and with scan enables off test_mode"
