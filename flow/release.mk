# RELEASE SOURCE
# Release 1.3 made CONTROL.IRQ_ACTIVE_LOW from spares, with its RTL, model and case as a patch on a copy.
# From release 1.4 the source holds that change, and rtl/, model/ and design.json must equal release
# 1.3's commit with the patch applied.
RELEASE_1_3_COMMIT := 99aaf39
RELEASE_1_3_PATCH := eco/irq_active_low.patch
RELEASE_CHECK_DIR ?= $(FLOW_DIR)/checks

# Recipe lines that hold a failure message are not echoed, so that a passing log shows none
.PHONY: check-release-source check-release-source-fault check-cases release-fingerprint check-fingerprint
check-release-source:
	scripts/check_release_source.sh $(RELEASE_1_3_COMMIT) $(RELEASE_1_3_PATCH)

# A BAD INPUT FOR THE SOURCE CHECK
# A copy of the source whose irq register drops the polarity bit again: the check must fail on it,
# on rtl/spi_regs.sv, and the target fails if it passes
SOURCE_FAULT_DIR := $(RELEASE_CHECK_DIR)/source_fault
check-release-source-fault:
	rm -rf $(SOURCE_FAULT_DIR)
	mkdir -p $(SOURCE_FAULT_DIR)/tree
	cp -r rtl model design.json $(SOURCE_FAULT_DIR)/tree/
	sed -i 's/ ^ irq_active_low;$$/;/' $(SOURCE_FAULT_DIR)/tree/rtl/spi_regs.sv
	test $$(diff rtl/spi_regs.sv $(SOURCE_FAULT_DIR)/tree/rtl/spi_regs.sv | grep -c '^[<>]') -eq 2
	@if scripts/check_release_source.sh $(RELEASE_1_3_COMMIT) $(RELEASE_1_3_PATCH) $(SOURCE_FAULT_DIR)/tree \
	  > $(SOURCE_FAULT_DIR)/check.log 2>&1; then \
	  cat $(SOURCE_FAULT_DIR)/check.log; echo "check-release-source-fault: FAIL the check passed a changed line"; exit 1; fi
	grep '^[-+ @]' $(SOURCE_FAULT_DIR)/check.log
	@grep -q "^+++ .*/rtl/spi_regs.sv" $(SOURCE_FAULT_DIR)/check.log || \
	  { echo "check-release-source-fault: FAIL the check failed, but not on rtl/spi_regs.sv"; exit 1; }
	@echo "check-release-source-fault: the source check fails on a copy with one line of rtl/spi_regs.sv changed"

# BENCH CASES
# The model writes every case again into a scratch folder, which must equal tests/cases byte for byte
CASES_DIR ?= tests/cases
CASES_CHECK_DIR := $(RELEASE_CHECK_DIR)/cases
check-cases:
	rm -rf $(CASES_CHECK_DIR)
	mkdir -p $(CASES_CHECK_DIR)
	cp -r model $(CASES_CHECK_DIR)/
	rm -rf $(CASES_CHECK_DIR)/model/__pycache__
	cd $(CASES_CHECK_DIR) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.make_cases > cases.log
	@diff -r -q $(CASES_DIR) $(CASES_CHECK_DIR)/tests/cases || \
	  { echo "check-cases: FAIL the model's cases differ from $(CASES_DIR)"; exit 1; }
	@echo "check-cases: $$(ls $(CASES_CHECK_DIR)/tests/cases | grep -v -x streams | wc -l) cases and their streams regenerated unchanged"

# RELEASE FINGERPRINT
# Written from a release's final build and committed, for example
# make release-fingerprint FINGERPRINT_DIR=build/ahlen_vdec FINGERPRINT=releases/release_1_2.fingerprint
# FINGERPRINT_SOURCE="release 1.2: the final build of run r20, make signoff from a clean checkout at cf9fc37"
FINGERPRINT_DIR ?= $(FLOW_DIR)
FINGERPRINT ?=
FINGERPRINT_SOURCE ?=
release-fingerprint:
	@test -n "$(FINGERPRINT)" -a -n "$(FINGERPRINT_SOURCE)" || { echo "give FINGERPRINT and FINGERPRINT_SOURCE"; exit 1; }
	$(PYTHON_EXE) scripts/release_fingerprint.py $(FINGERPRINT_DIR) --output $(FINGERPRINT) --source "$(FINGERPRINT_SOURCE)"

# A build against a committed fingerprint, such as make check-fingerprint FINGERPRINT=releases/release_1_3.fingerprint
# FINGERPRINT_DIR=build/ahlen_vdec_1_3 on a rebuild of release 1.3 at its own commit
check-fingerprint:
	@test -n "$(FINGERPRINT)" || { echo "give FINGERPRINT"; exit 1; }
	$(PYTHON_EXE) scripts/release_fingerprint.py $(FINGERPRINT_DIR) --compare $(FINGERPRINT)
