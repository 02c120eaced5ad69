# REVISION GDS
# A new via moves Activ and GatPoly fill tiles when flow/gds.py streams the revision's DEF afresh.
# The revision's GDS is therefore release 1.2's GDS with only the top-level routing, the vias and
# the changed layers' metal fill taken from the fresh one.
REVISION_DIR ?= build/ahlen_vdec_1_3
BASE_DIR ?= build/ahlen_vdec
BASE_FINGERPRINT ?= releases/release_1_2.fingerprint
# Kit layer names of the metal and via layers that the revision may change
ECO_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3
FRESH_DIR := $(REVISION_DIR)/fresh

.PHONY: revision-gds check-base check-gds-layers release-fingerprint
revision-gds: $(REVISION_DIR)/6_final.gds

# BASE IDENTITY
# Release 1.2's final GDS and DEF against the committed fingerprint. The copy of the fingerprint
# that passes is kept, and the composition reads the base only after it.
$(REVISION_DIR)/base.fingerprint: $(BASE_DIR)/6_final.gds $(BASE_FINGERPRINT) scripts/release_fingerprint.py
	mkdir -p $(REVISION_DIR)
	$(PYTHON_EXE) scripts/release_fingerprint.py $(BASE_DIR) --compare $(BASE_FINGERPRINT) --output $@

check-base:
	$(PYTHON_EXE) scripts/release_fingerprint.py $(BASE_DIR) --compare $(BASE_FINGERPRINT)

# The revision's own make (FLOW_DIR=$(REVISION_DIR)) takes the GDS as made and leaves these rules out,
# since the flow's GDS rule names the same file
ifneq ($(FLOW_DIR),$(REVISION_DIR))

# FRESH GDS
$(FRESH_DIR)/6_final.def: $(REVISION_DIR)/6_final.def
	mkdir -p $(FRESH_DIR)
	cp $< $@

# The fresh folder is the flow directory of flow/gds.py alone, even with FLOW_DIR on the command line,
# and its prerequisites do not inherit it
$(FRESH_DIR)/6_final.gds: private override FLOW_DIR := $(FRESH_DIR)
$(FRESH_DIR)/6_final.gds: $(FRESH_DIR)/6_final.def flow/gds.py
	$(call timed,gds_fresh,$(PYTHON_EXE) flow/gds.py > $(FRESH_DIR)/gds.log 2>&1)

# COMPOSITION
$(REVISION_DIR)/6_final.gds: private override FLOW_DIR := $(REVISION_DIR)
$(REVISION_DIR)/6_final.gds: $(FRESH_DIR)/6_final.gds $(REVISION_DIR)/base.fingerprint eco/gds.py
	$(call timed,gds_compose,$(PYTHON_EXE) eco/gds.py $(BASE_DIR)/6_final.gds $(FRESH_DIR)/6_final.gds $@ \
	  --layers "$(ECO_LAYERS)")

endif

# LAYER CHECK
# Every layer and datatype outside ECO_LAYERS equals release 1.2's, and the masks table says which
# masks are remade
check-gds-layers: $(REVISION_DIR)/6_final.gds $(BASE_DIR)/6_final.gds scripts/check_gds_layers.py \
  scripts/release_fingerprint.py
	mkdir -p $(REVISION_DIR)/checks
	$(PYTHON_EXE) scripts/check_gds_layers.py $(BASE_DIR)/6_final.gds $(REVISION_DIR)/6_final.gds \
	  --changed "$(ECO_LAYERS)" --table $(REVISION_DIR)/checks/masks.rst

# RELEASE FINGERPRINT
# Written from a release's final build and committed, for example
# make release-fingerprint FINGERPRINT_DIR=build/ahlen_vdec FINGERPRINT=releases/release_1_2.fingerprint
# FINGERPRINT_SOURCE="release 1.2: the final build of run r20, make signoff from a clean checkout at cf9fc37"
FINGERPRINT_DIR ?= $(REVISION_DIR)
FINGERPRINT ?=
FINGERPRINT_SOURCE ?=
release-fingerprint:
	@test -n "$(FINGERPRINT)" -a -n "$(FINGERPRINT_SOURCE)" || { echo "give FINGERPRINT and FINGERPRINT_SOURCE"; exit 1; }
	$(PYTHON_EXE) scripts/release_fingerprint.py $(FINGERPRINT_DIR) --output $(FINGERPRINT) --source "$(FINGERPRINT_SOURCE)"

# A BAD INPUT FOR THE LAYER CHECK
# A copy of release 1.2's GDS with one Activ fill tile moved by 0.5 um: the layer check must fail
# on it, on Activ's fill, and the target fails if it passes
.PHONY: check-gds-layers-fault
check-gds-layers-fault: $(BASE_DIR)/6_final.gds scripts/check_gds_layers.py eco/move_fill_tile.py
	mkdir -p $(REVISION_DIR)/fault
	$(PYTHON_EXE) eco/move_fill_tile.py $(BASE_DIR)/6_final.gds $(REVISION_DIR)/fault/moved_fill.gds
	if $(PYTHON_EXE) scripts/check_gds_layers.py $(BASE_DIR)/6_final.gds $(REVISION_DIR)/fault/moved_fill.gds \
	  --changed "$(ECO_LAYERS)" > $(REVISION_DIR)/fault/check.log 2>&1; then \
	  cat $(REVISION_DIR)/fault/check.log; echo "check-gds-layers-fault: FAIL the check passed a GDS with a fill tile moved"; exit 1; fi
	cat $(REVISION_DIR)/fault/check.log
	grep -q "Activ" $(REVISION_DIR)/fault/check.log || \
	  { echo "check-gds-layers-fault: FAIL the check failed, but not on Activ"; exit 1; }
	@echo "check-gds-layers-fault: the layer check fails on a GDS with one Activ fill tile moved"

# A BAD BASE FOR THE ECO STAGE
# Release 1.2's database and DEF with a GDS whose one Activ fill tile is moved: the ECO stage of a
# scratch revision folder must stop at the fingerprint, before it reads the base, and the target
# fails if it does not
BAD_BASE_DIR := $(REVISION_DIR)/fault/base
.PHONY: check-base-fault
check-base-fault: $(BASE_DIR)/6_final.odb $(BASE_DIR)/6_final.def $(BASE_DIR)/6_final.gds eco/move_fill_tile.py
	rm -rf $(BAD_BASE_DIR) $(REVISION_DIR)/fault/revision
	mkdir -p $(BAD_BASE_DIR)
	ln -s $(abspath $(BASE_DIR))/6_final.odb $(abspath $(BASE_DIR))/6_final.def $(abspath $(BASE_DIR))/6_final.sdc $(BAD_BASE_DIR)/
	$(PYTHON_EXE) eco/move_fill_tile.py $(BASE_DIR)/6_final.gds $(BAD_BASE_DIR)/6_final.gds
	if $(MAKE) --no-print-directory $(REVISION_DIR)/fault/revision/6_final.odb BASE_DIR=$(BAD_BASE_DIR) \
	  REVISION_DIR=$(REVISION_DIR)/fault/revision > $(REVISION_DIR)/fault/base.log 2>&1; then \
	  echo "check-base-fault: FAIL the ECO stage ran on a base with a moved fill tile"; exit 1; fi
	grep "fingerprint: FAIL" $(REVISION_DIR)/fault/base.log
	@test ! -e $(REVISION_DIR)/fault/revision/eco.log || \
	  { echo "check-base-fault: FAIL the ECO stage started before the fingerprint stopped it"; exit 1; }
	@echo "check-base-fault: the ECO stage refuses a base whose GDS differs from release 1.2's fingerprint"
