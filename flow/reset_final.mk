# FOUR-STATE RESET ON THE FINAL NETLIST
# The same run as check-reset, on the netlist written with the routed database
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
CHECKS_DIR ?= $(FLOW_DIR)/checks

.PHONY: check-reset-final
check-reset-final: $(ROUTED_ODB) scripts/reset_xsim.py
	python3 scripts/reset_xsim.py $(basename $(ROUTED_ODB)).v --work $(CHECKS_DIR)/reset_final
