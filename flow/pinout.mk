# PINOUT
# doc/pinout.rst is generated from the routed database, and the target fails while they differ
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb
PINOUT_DOC ?= doc/pinout.rst

# Lines that hold a failure message are not echoed, so that a passing log shows none
.PHONY: pinout
pinout: $(ROUTED_ODB) $(PINOUT_DOC) scripts/pinout.tcl
	mkdir -p $(FLOW_DIR)
	CHECK_ODB=$(ROUTED_ODB) PINOUT_RST=$(FLOW_DIR)/pinout.rst openroad -no_init -no_splash -exit -threads 1 scripts/pinout.tcl
	@diff -u $(PINOUT_DOC) $(FLOW_DIR)/pinout.rst || \
	  { echo "pinout: FAIL $(PINOUT_DOC) differs from the table of $(ROUTED_ODB)"; exit 1; }
	@echo "pinout: $(PINOUT_DOC) equals the table of $(ROUTED_ODB)"
