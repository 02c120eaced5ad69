# MEMORY BIST ON THE FINAL NETLIST
# The normal run must pass. A run with one read data bit of one macro stuck must then fail on that
# macro's own fail bit and no other, for each of the twelve macros in turn. Every run is made at each
# seed of the random starting values, with the flops that release a register's reset started released.
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
CHECKS_DIR ?= $(FLOW_DIR)/checks
BIST_NETLIST ?= $(basename $(ROUTED_ODB)).v
BIST_SYNTH_NETLIST ?= $(dir $(ROUTED_ODB))1_synth.v
BIST_STUCK_MACROS ?= 0 1 2 3 4 5 6 7 8 9 10 11
BIST_SEEDS := 1 2 3
BIST_BENCH := tb/bist_netlist_tb.sv tb/vdec_tb_afe_driver.sv tb/vdec_tb_spi_master.sv tb/vdec_tb_lane_receiver.sv \
  tests/cases/streams/stream000.hex
BIST_SCRIPTS := scripts/bist_sim.py scripts/reset_release.py

# Planted fault: regs_held left at a random start. The seeds are tried in order until one starts it
# at 0 and the run fails with lane 0 sending 720H lines; a planted run that passes is a miss.
BIST_PLANTED_SEEDS := $(shell seq 4 40)
BIST_PLANTED_FLOP := u_core.regs_held$$*

define bist_runs
	status=0; \
	for seed in $(BIST_SEEDS); do \
	  python3 scripts/bist_sim.py $(1) --work $(2) --seed $$seed || status=1; \
	  for macro in $(BIST_STUCK_MACROS); do \
	    python3 scripts/bist_sim.py $(1) --work $(2) --seed $$seed --stuck-macro $$macro --expect-fail || status=1; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: check-bist check-bist-synth check-bist-planted
check-bist: $(ROUTED_ODB) $(BIST_SCRIPTS) $(BIST_BENCH)
	$(call bist_runs,$(BIST_NETLIST),$(CHECKS_DIR)/bist)

check-bist-synth: $(BIST_SYNTH_NETLIST) $(BIST_SCRIPTS) $(BIST_BENCH)
	$(call bist_runs,$(BIST_SYNTH_NETLIST),$(CHECKS_DIR)/bist_synth)

# Passes only if a planted run fails with lane 0 sending 720H lines. It builds in a folder of its own,
# since it runs beside check-bist in make signoff: in r38 the two builds in one folder clashed.
check-bist-planted: $(ROUTED_ODB) $(BIST_SCRIPTS) $(BIST_BENCH)
	@for seed in $(BIST_PLANTED_SEEDS); do \
	  python3 scripts/bist_sim.py $(BIST_NETLIST) --work $(CHECKS_DIR)/bist_planted --seed $$seed \
	    --random-start '$(BIST_PLANTED_FLOP)' --expect-lane0-720h && status=0 || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ] && [ $$status -ne 4 ]; then exit 1; fi; \
	done; \
	echo "check-bist-planted: FAIL no seed of $(firstword $(BIST_PLANTED_SEEDS)) to $(lastword $(BIST_PLANTED_SEEDS)) planted the fault with lane 0 affected"; \
	exit 1
