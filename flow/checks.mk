# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each reads finished files and fails on a miss.
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
CHECKS_DIR ?= $(FLOW_DIR)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: check-scan check-reset check-em check-trunk check-layers check-ir

check-scan: $(ROUTED_ODB) scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $(ROUTED_ODB) --work $(CHECKS_DIR)/scan

check-reset: $(FLOW_DIR)/1_synth.v scripts/reset_xsim.py
	python3 scripts/reset_xsim.py $(FLOW_DIR)/1_synth.v --work $(CHECKS_DIR)/reset

check-em: $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv $(ROUTED_ODB) scripts/check_em.py
	python3 scripts/check_em.py $(SIGNOFF_DIR)/ir $(ROUTED_ODB) --work $(CHECKS_DIR)/em

check-trunk: $(ROUTED_ODB) scripts/check_trunk.tcl
	CHECK_ODB=$(ROUTED_ODB) $(CHECK_OPENROAD) scripts/check_trunk.tcl

check-layers: $(ROUTED_ODB) scripts/check_layers.tcl
	CHECK_ODB=$(ROUTED_ODB) $(CHECK_OPENROAD) scripts/check_layers.tcl

check-ir: $(SIGNOFF_DIR)/report.json scripts/check_ir.py
	python3 scripts/check_ir.py $(SIGNOFF_DIR)/report.json
