# RELEASE 1.3 LAYOUT
# The change is routed on release 1.2's final database, whose identity the committed fingerprint
# holds, on Metal1 to ECO_TOP_LAYER and their vias alone. Its netlist is checked against the
# patched RTL synthesized afresh.
ECO_TOP_LAYER := Metal3
# The router stops once it has no marker left; the stage fails if any is left after the last
# iteration. In a trial on r22's base, three iterations left a short between the chain net and an
# untouched net on Metal2, which ten removed. Four threads let the stage run beside release 1.2's sign-off.
ECO_ROUTE_ITERATIONS := 20
ECO_THREADS := 4
ECO_INPUTS := $(BASE_DIR)/6_final.odb $(BASE_DIR)/6_final.sdc eco/irq_polarity.tcl eco/used_spares.txt
REVISION_RTL = $(shell jq -r '.files[]' $(RELEASE_1_3_SOURCE)/design.json)

# The revision's checks and views run in a make of their own on the revision's folder, which
# takes its database, GDS and synthesis as made
REVISION_MAKE = FLOW_DIR=$(REVISION_DIR) RTL_FILES="$(REVISION_RTL)" USED_SPARES=eco/used_spares.txt \
  -o $(REVISION_DIR)/6_final.odb -o $(REVISION_DIR)/6_final.gds -o $(REVISION_DIR)/1_synth.v

ifneq ($(FLOW_DIR),$(REVISION_DIR))

$(REVISION_DIR)/eco.inputs: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(ECO_INPUTS); printf '%s\n' ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  NUM_CORES=$(ECO_THREADS) DETAIL_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS); } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The ECO stage starts only on a base whose GDS and placement match release 1.2's fingerprint
$(REVISION_DIR)/6_final.odb $(REVISION_DIR)/6_final.def $(REVISION_DIR)/6_final.v &: $(REVISION_DIR)/eco.inputs \
  $(REVISION_DIR)/base.fingerprint
	start=$$(date +%s); \
	ECO_BASE=$(BASE_DIR)/6_final.odb ECO_TOP_LAYER=$(ECO_TOP_LAYER) FLOW_DIR=$(REVISION_DIR) \
	  NUM_CORES=$(ECO_THREADS) DETAIL_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(REVISION_DIR)/eco.log eco/irq_polarity.tcl && \
	printf '%-14s %8d s\n' eco_1_3 $$(( $$(date +%s) - start )) >> $(REVISION_DIR)/runtime.txt
	cp $(BASE_DIR)/6_final.sdc $(REVISION_DIR)/6_final.sdc
	diff -u eco/used_spares.txt $(REVISION_DIR)/used_spares.txt

$(REVISION_DIR)/1_synth.v: $(RELEASE_1_3_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory FLOW_DIR=$(REVISION_DIR) RTL_FILES="$(REVISION_RTL)" $@

# PATHS THROUGH THE CHANGE
# Setup and hold through every net that the change touched, on release 1.2 and on the revision,
# in the functional and shift modes at each corner
ECO_PATH_DIR := $(REVISION_DIR)/paths
ECO_PATH_RUNS := $(foreach build,base revision,$(foreach mode,func shift,$(foreach corner,slow typ fast,$(build)_$(mode)_$(corner))))

.PHONY: eco-paths
eco-paths: $(foreach run,$(ECO_PATH_RUNS),$(ECO_PATH_DIR)/$(run).txt)
	$(PYTHON_EXE) eco/path_table.py $(ECO_PATH_DIR) > $(ECO_PATH_DIR)/paths.rst
	cat $(ECO_PATH_DIR)/paths.rst

$(ECO_PATH_DIR)/%.txt: $(REVISION_DIR)/6_final.odb eco/report_paths.tcl
	mkdir -p $(ECO_PATH_DIR)/$*
	run=$*; build=$${run%%_*}; rest=$${run#*_}; mode=$${rest%%_*}; corner=$${rest#*_}; \
	odb=$$( [ $$build = base ] && echo $(BASE_DIR)/6_final.odb || echo $(REVISION_DIR)/6_final.odb ); \
	REPORT_ODB=$$odb REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DIR=$(ECO_PATH_DIR)/$* \
	  REPORT_NETS=$(REVISION_DIR)/eco_nets.txt NUM_CORES=2 \
	  openroad -no_init -no_splash -exit -threads 2 -log $(ECO_PATH_DIR)/$*/report.log eco/report_paths.tcl
	case $* in *_shift_*) cp $(ECO_PATH_DIR)/$*/$$(echo $* | cut -d_ -f2-)_pins.txt $(ECO_PATH_DIR)/$*_pins.txt;; esac
	cp $(ECO_PATH_DIR)/$*/$$(echo $* | cut -d_ -f2-).txt $@

# SIGN-OFF OF THE REVISION
# As make signoff, on the revision's folder with its own configuration: the project's checks read
# the revision's database, netlist and RTL, and the used spares
SIGNOFF_1_3_DIR ?= build/signoff_1_3
REVISION_CHECKS := $(SIGNOFF_LAYOUT_CHECKS) check-chroma
.PHONY: signoff-1.3 revision-reports
revision-reports: $(REVISION_DIR)/6_final.odb
	$(MAKE) --no-print-directory $(REVISION_MAKE) $(REVISION_DIR)/6_final_slow.rpt $(REVISION_DIR)/6_final_fast.rpt

signoff-1.3: $(REVISION_DIR)/6_final.gds $(REVISION_DIR)/1_synth.v revision-reports
	@test -n "$(RUN_NAME)" || { echo "name the run: make signoff-1.3 RUN_NAME=..."; exit 1; }
	mkdir -p $(SIGNOFF_1_3_DIR); \
	status=0; \
	signoff run signoff/ahlen_vdec_1_3.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_3_DIR)/full > $(SIGNOFF_1_3_DIR)/full.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory --output-sync=target -k -j 4 $(REVISION_CHECKS) $(REVISION_MAKE) \
	  SIGNOFF_DIR=$(SIGNOFF_1_3_DIR)/full || status=1; \
	$(MAKE) --no-print-directory check-gds-layers || status=1; \
	wait $$run || status=$$?; \
	cat $(SIGNOFF_1_3_DIR)/full.log; \
	$(MAKE) --no-print-directory -k check-em check-ir views pad-current $(REVISION_MAKE) SIGNOFF_DIR=$(SIGNOFF_1_3_DIR)/full \
	  PAD_CURRENT_RUN="$(RUN_NAME) (release 1.3 layout of $$(git rev-parse --short HEAD))" || status=1; \
	exit $$status

endif

# THE RELEASE RUN
# From an empty build folder: release 1.2's base is built and signed off as in r20, and the
# revision is made on it and signed off beside that sign-off (both read the base as built). The
# revision's run records its figures in runs/signoff.csv. The paths through the change are timed,
# the GDS layer check is shown failing on a moved fill tile, and the release bars follow on the
# revision's build.
.PHONY: release-1.3
release-1.3:
	@test -n "$(RUN_NAME)" || { echo "name the run: make release-1.3 RUN_NAME=..."; exit 1; }
	$(MAKE) --no-print-directory $(FLOW_DIR)/6_final.gds reports
	$(MAKE) --no-print-directory $(REVISION_DIR)/base.fingerprint
	mkdir -p $(SIGNOFF_DIR) $(SIGNOFF_1_3_DIR); \
	status=0; \
	$(MAKE) --no-print-directory signoff RUN_NAME=$(RUN_NAME) > $(SIGNOFF_DIR)/release_1_2.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-1.3 RUN_NAME=$(RUN_NAME) SIGNOFF_FLAGS=--record || status=1; \
	wait $$base || status=1; \
	echo "RELEASE 1.2 BASE"; cat $(SIGNOFF_DIR)/release_1_2.log; \
	$(MAKE) --no-print-directory -j 4 eco-paths || status=1; \
	$(MAKE) --no-print-directory check-gds-layers-fault || status=1; \
	echo "RELEASE 1.3 RELEASE BARS"; \
	signoff run signoff/ahlen_vdec_1_3.toml --release --out $(SIGNOFF_1_3_DIR)/release || status=1; \
	exit $$status
