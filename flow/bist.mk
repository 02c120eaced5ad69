# MEMORY BIST ON THE FINAL NETLIST
# The normal run must pass. A run with one read data bit of one macro stuck must then fail on that
# macro's own fail bit and no other, for each of the twelve macros in turn.
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
CHECKS_DIR ?= $(FLOW_DIR)/checks
BIST_NETLIST ?= $(basename $(ROUTED_ODB)).v
BIST_STUCK_MACROS ?= 0 1 2 3 4 5 6 7 8 9 10 11
BIST_BENCH := tb/bist_netlist_tb.sv tb/vdec_tb_afe_driver.sv tb/vdec_tb_spi_master.sv tb/vdec_tb_lane_receiver.sv \
  tests/cases/streams/stream000.hex

.PHONY: check-bist
check-bist: $(ROUTED_ODB) scripts/bist_sim.py $(BIST_BENCH)
	python3 scripts/bist_sim.py $(BIST_NETLIST) --work $(CHECKS_DIR)/bist
	status=0; \
	for macro in $(BIST_STUCK_MACROS); do \
	  python3 scripts/bist_sim.py $(BIST_NETLIST) --work $(CHECKS_DIR)/bist --stuck-macro $$macro --expect-fail || status=1; \
	done; \
	exit $$status
