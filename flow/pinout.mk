# PINOUT
# doc/pinout.rst is generated from the routed database, and the target fails while they differ
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb

.PHONY: pinout
pinout: $(ROUTED_ODB) scripts/pinout.tcl
	mkdir -p $(FLOW_DIR)
	CHECK_ODB=$(ROUTED_ODB) PINOUT_RST=$(FLOW_DIR)/pinout.rst openroad -no_init -no_splash -exit -threads 1 scripts/pinout.tcl
	diff -u doc/pinout.rst $(FLOW_DIR)/pinout.rst || \
	  { echo "pinout: FAIL doc/pinout.rst differs from the table of $(ROUTED_ODB)"; exit 1; }
