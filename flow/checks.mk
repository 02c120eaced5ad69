# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each reads finished files and fails on a miss.
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
CHECKS_DIR ?= $(FLOW_DIR)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: check-scan check-reset check-em check-trunk check-layers check-clock-routes check-ir

check-scan: $(ROUTED_ODB) scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $(ROUTED_ODB) --work $(CHECKS_DIR)/scan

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

# Writes ir_summary.txt and a drop map per rail
check-ir: $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv scripts/check_ir.py
	python3 scripts/check_ir.py $(SIGNOFF_DIR)/report.json --ir $(SIGNOFF_DIR)/ir --work $(CHECKS_DIR)/ir
