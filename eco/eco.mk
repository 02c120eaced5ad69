# RELEASE 1.3 SOURCE
# Release 1.2's RTL, model and cases stay as they are. The revision's sources are a patched copy,
# and the copy's design.json names its own RTL, model and new bench case.
RELEASE_1_3_DIR := build/release_1_3
RELEASE_1_3_SOURCE := $(RELEASE_1_3_DIR)/source
RELEASE_1_3_PATCH := eco/irq_active_low.patch
RELEASE_1_3_CASE := $(RELEASE_1_3_SOURCE)/tests/cases/irq_polarity
RELEASE_1_3_INPUTS := $(RELEASE_1_3_PATCH) eco/eco.mk design.json $(wildcard rtl/*.sv) $(wildcard model/*.py) \
  $(wildcard tests/cases/streams/*)

.PHONY: release-1.3-source
release-1.3-source: $(RELEASE_1_3_SOURCE)/design.json

# The copy is rebuilt when the content of its inputs changes, never on dates alone
$(RELEASE_1_3_DIR)/source.inputs: $(RELEASE_1_3_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(RELEASE_1_3_INPUTS) > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RELEASE_1_3_SOURCE)/design.json: $(RELEASE_1_3_DIR)/source.inputs
	rm -rf $(RELEASE_1_3_SOURCE)
	mkdir -p $(RELEASE_1_3_SOURCE)
	cp -r rtl model design.json $(RELEASE_1_3_SOURCE)/
	rm -rf $(RELEASE_1_3_SOURCE)/model/__pycache__
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_1_3_SOURCE) < $(RELEASE_1_3_PATCH)

# NEW CASE
# The bench reads the checkout's streams, so the patched model must have written exactly those
	cd $(RELEASE_1_3_SOURCE) && PYTHONDONTWRITEBYTECODE=1 python3 -m model.make_cases $(notdir $(RELEASE_1_3_CASE)) \
	  | tee $(CURDIR)/$(RELEASE_1_3_DIR)/cases.log
	diff -r -q tests/cases/streams $(RELEASE_1_3_SOURCE)/tests/cases/streams
	rm -rf $(RELEASE_1_3_SOURCE)/tests/cases/streams

# PATHS INTO THE COPY
# Relative to the project root, where the sign-off runs; the patch names the case folder
	jq -e --arg case $(RELEASE_1_3_CASE) '.bench.data | index($$case)' $(RELEASE_1_3_SOURCE)/design.json > /dev/null
	jq --arg dir $(RELEASE_1_3_SOURCE) '.files |= map($$dir + "/" + .) | .model = $$dir + "/" + .model' \
	  $(RELEASE_1_3_SOURCE)/design.json > $@.new
	mv $@.new $@

# EXISTING CASES
# With the bit clear, the patched model must write every case of release 1.2 byte for byte
RELEASE_1_2_CASES := $(filter-out streams,$(notdir $(wildcard tests/cases/*)))

.PHONY: check-release-1.3-cases
check-release-1.3-cases: $(RELEASE_1_3_SOURCE)/design.json
	rm -rf $(RELEASE_1_3_DIR)/cases_check
	mkdir -p $(RELEASE_1_3_DIR)/cases_check
	cp -r $(RELEASE_1_3_SOURCE)/model $(RELEASE_1_3_DIR)/cases_check/
	cd $(RELEASE_1_3_DIR)/cases_check && PYTHONDONTWRITEBYTECODE=1 python3 -m model.make_cases $(RELEASE_1_2_CASES) > cases.log
	diff -r -q tests/cases $(RELEASE_1_3_DIR)/cases_check/tests/cases || \
	  { echo "check-release-1.3-cases: FAIL the patched model changes cases of release 1.2"; exit 1; }
	@echo "check-release-1.3-cases: $(words $(RELEASE_1_2_CASES)) cases and their streams regenerated unchanged"
