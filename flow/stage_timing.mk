# TIMING BY STAGE
# Setup and hold, delay cells and core_clk arrival of each stage's database in func, one corner a
# session: with several corners loaded, the forwarded and generated clocks mix their latencies. The
# sessions read the databases as they stand and rebuild none, so they run on every call.
STAGE_TIMING_STAGES ?= 3_place 4_1_cts 4_cts 5_1_grt 5_route 5_2_1_eco 5_2_eco 6_final
STAGE_TIMING_CORNERS ?= slow typ fast
STAGE_TIMING_DIR ?= $(FLOW_DIR)/stage_timing
STAGE_TIMING_TABLE ?= $(FLOW_DIR)/stage_timing.txt
STAGE_TIMING_THREADS ?= 3
# Typical corner, which the flow's own stages do not load
STDCELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_LIB_TYP := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export STDCELL_LIB_TYP IO_LIB_TYP SRAM_LIB_TYP

define stage_timing_session
$(STAGE_TIMING_DIR)/$(1)_$(2).txt: scripts/stage_timing.tcl flow/common.tcl $(SDC_FILE) FORCE
	@mkdir -p $(STAGE_TIMING_DIR)
	@rm -f $$@ $(STAGE_TIMING_DIR)/$(1)_$(2).cells $(STAGE_TIMING_TABLE)
	STAGE_TIMING_STAGE=$(1) STAGE_TIMING_CORNER=$(2) STAGE_TIMING_OUTPUT=$$@ NUM_CORES=$(STAGE_TIMING_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(STAGE_TIMING_THREADS) -log $(STAGE_TIMING_DIR)/$(1)_$(2).log \
	  scripts/stage_timing.tcl

endef
$(foreach stage,$(STAGE_TIMING_STAGES),$(foreach corner,$(STAGE_TIMING_CORNERS),$(eval $(call stage_timing_session,$(stage),$(corner)))))
STAGE_TIMING_FILES := $(foreach stage,$(STAGE_TIMING_STAGES),$(foreach corner,$(STAGE_TIMING_CORNERS),$(STAGE_TIMING_DIR)/$(stage)_$(corner).txt))

# One table of the sessions, and none after a failed one. Core slacks are those between core_clk
# registers and macros, port slacks those of paths that start or end at a port. Delay cells are
# the sg13g2_dlygate cells in the database; those added and removed are counted by name against
# the stage before. Arrivals are those of the register clock pins, macros and clock gates left
# out. The skew column is the core_clk setup skew of report_clock_skew, which counts the macros. The
# halves are those of u_clock_spine_north and u_clock_spine_south, with the registers that trace to
# neither counted last. Each of the ten worst setup paths at slow shows the delay cells on its data
# path and their delay.
.PHONY: stage-timing
stage-timing: $(STAGE_TIMING_TABLE)
$(STAGE_TIMING_TABLE): $(STAGE_TIMING_FILES)
	{ \
	  echo "SETUP AND HOLD IN $(basename $(notdir $(SDC_FILE))) (ns)"; \
	  printf '%-10s %-5s %-12s %37s %27s %17s %6s %6s\n' "" "" "" "all paths" "core_clk registers" ports delay time; \
	  printf '%-10s %-5s %-12s %8s %9s %8s %9s %8s %9s %8s %8s %8s %6s %6s\n' stage corner parasitics \
	    setup TNS hold TNS setup TNS hold setup hold cells s; \
	  grep -h '^timing ' $^ | cut -c8-; \
	  echo; \
	  echo "DELAY CELLS"; \
	  printf '%-10s %6s %6s %8s\n' stage cells added removed; \
	  previous=""; \
	  for stage in $(STAGE_TIMING_STAGES); do \
	    cells=$(STAGE_TIMING_DIR)/$${stage}_$(firstword $(STAGE_TIMING_CORNERS)).cells; \
	    added=-; \
	    removed=-; \
	    if [ -n "$$previous" ]; then \
	      added=$$(LC_ALL=C comm -13 $$previous $$cells | wc -l); \
	      removed=$$(LC_ALL=C comm -23 $$previous $$cells | wc -l); \
	    fi; \
	    printf '%-10s %6d %6s %8s\n' $$stage $$(wc -l < $$cells) $$added $$removed; \
	    previous=$$cells; \
	  done; \
	  echo; \
	  echo "CORE_CLK REGISTER CLOCK ARRIVAL (ns)"; \
	  printf '%-10s %-5s %38s %8s %23s %21s\n' "" "" "all registers" "" "mean by half" "registers by half"; \
	  printf '%-10s %-5s %7s %7s %7s %7s %6s %8s %7s %7s %7s %6s %6s %7s\n' stage corner min mean max spread pins "rpt skew" \
	    north south n-s north south neither; \
	  grep -h '^arrival ' $^ | cut -c9-; \
	  echo; \
	  echo "TEN WORST SETUP PATHS AT SLOW"; \
	  printf '%-10s %2s %7s %3s %6s  %s\n' stage "#" slack dly delay "startpoint -> endpoint"; \
	  grep -h '^path ' $^ | cut -c6-; \
	} > $@
	cat $@
