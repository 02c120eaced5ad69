# HAND-OFF VIEWS
# Each view is written from the final database and read back by the tool that consumes it
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_ODB := $(FLOW_DIR)/6_final.odb
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STDCELL_LIB_TYP := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB_TYP := $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_LIB_TYP := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export VIEWS_DIR VIEW_CORNERS STDCELL_LIB_TYP IO_LIB_TYP SRAM_LIB_TYP

# The SPEF views are the sign-off run's own extraction. SIGNOFF_DIR names that run's folder, as it
# does for the project checks, while the Makefile's default of it is the parent folder.
VIEWS_SIGNOFF_DIR := $(if $(filter command line environment override,$(origin SIGNOFF_DIR)),$(SIGNOFF_DIR),build/signoff/full)

# Modes and their constraint files as the sign-off configuration lists them, in pairs of mode:files
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
VIEW_MODE_FILES := $(shell python3 -c "import tomllib; config = tomllib.load(open('$(SIGNOFF_CONFIG)', 'rb')); \
  print(' '.join(mode['name'] + ':' + ','.join(mode['sdc']) for mode in config['mode']))")
VIEW_MODES := $(foreach pair,$(VIEW_MODE_FILES),$(firstword $(subst :, ,$(pair))))
view_mode_files = $(notdir $(subst $(comma), ,$(lastword $(subst :, ,$(filter $(1):%,$(VIEW_MODE_FILES))))))
comma := ,

VIEW_NETLISTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
# A mode's file sources its neighbours, so every constraint file is copied
VIEW_SDC := $(patsubst constraints/%,$(VIEWS_DIR)/sdc/%,$(wildcard constraints/*.sdc))
VIEW_REFERENCE := $(VIEWS_DIR)/check/reference.tcl
# Kept when made on the way to a timing model or check
.SECONDARY: $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

VIEW_CHECKS := lef netlist_logical netlist_physical liberty $(addprefix spef_,$(VIEW_CORNERS)) $(addprefix sdc_,$(VIEW_MODES))

.PHONY: views
views: $(foreach check,$(VIEW_CHECKS),$(VIEWS_DIR)/check/$(check).ok)
	@test -n "$(VIEW_MODES)" || { echo "views: no modes read from $(SIGNOFF_CONFIG)"; exit 1; }
	@echo "views: $(words $(VIEW_CHECKS)) read-back checks pass in $(VIEWS_DIR)"

$(VIEWS_DIR)/check $(VIEWS_DIR)/sdc:
	mkdir -p $@

# WRITING
$(VIEWS_DIR)/$(DESIGN).lef $(VIEW_NETLISTS) $(VIEW_REFERENCE) &: $(VIEW_ODB) flow/views.tcl | $(VIEWS_DIR)/check
	$(call timed,views,$(OPENROAD) -log $(VIEWS_DIR)/check/views.log flow/views.tcl)

# A model is made only from a SPEF that read back clean
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEW_ODB) flow/views_model.tcl $(COMMON) | $(VIEWS_DIR)/check/spef_%.ok
	$(call timed,model_$(firstword $(subst _, ,$*)),VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS_DIR)/check/model_$*.log flow/views_model.tcl)

# A sign-off SPEF older than the database belongs to an earlier layout
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_SIGNOFF_DIR)/parasitics/%.spef $(VIEW_ODB) | $(VIEWS_DIR)/check
	@test -s $< || { echo "views: $< is empty"; exit 1; }
	@test $< -nt $(VIEW_ODB) || { echo "views: $< is older than $(VIEW_ODB)"; exit 1; }
	cp $< $@

$(VIEWS_SIGNOFF_DIR)/parasitics/%.spef:
	@echo "views: $@ is missing; the sign-off run writes it (make signoff, or name the run with SIGNOFF_DIR)"
	@exit 1

$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc | $(VIEWS_DIR)/sdc
	cp $< $@

# READ-BACK
# Each check reads its views in a fresh session and leaves a stamp once they pass
define view_check
	@for file in $(filter $(VIEWS_DIR)/%,$(2)); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	$(call timed,check_$(1),$(3) VIEW_CHECK=$(word 1,$(subst _, ,$(1))) $(OPENROAD) -log $(VIEWS_DIR)/check/$(1).log flow/views_check.tcl)
	touch $(VIEWS_DIR)/check/$(1).ok
endef

$(VIEWS_DIR)/check/lef.ok: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_REFERENCE) flow/views_check.tcl
	$(call view_check,lef,$^,)

$(VIEWS_DIR)/check/netlist_%.ok: $(VIEW_NETLISTS) $(VIEW_REFERENCE) flow/views_check.tcl flow/common.tcl
	$(call view_check,netlist_$*,$^,VIEW_NETLIST=$*)

$(VIEWS_DIR)/check/liberty.ok: $(VIEW_LIBERTY) $(VIEW_REFERENCE) flow/views_check.tcl
	$(call view_check,liberty,$^,)

$(VIEWS_DIR)/check/spef_%.ok: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN).v $(VIEW_REFERENCE) flow/views_check.tcl flow/common.tcl
	@cmp $< $(VIEWS_SIGNOFF_DIR)/parasitics/$*.spef || { echo "views: $< differs from the sign-off run's"; exit 1; }
	$(call view_check,spef_$*,$^,VIEW_CORNER=$*)

$(VIEWS_DIR)/check/sdc_%.ok: $(VIEW_SDC) $(VIEWS_DIR)/$(DESIGN).v $(VIEW_REFERENCE) flow/views_check.tcl flow/common.tcl
	@for file in $(notdir $(VIEW_SDC)); do \
	  cmp $(VIEWS_DIR)/sdc/$$file constraints/$$file || { echo "views: $(VIEWS_DIR)/sdc/$$file differs from constraints/"; exit 1; }; done
	$(call view_check,sdc_$*,$^,VIEW_MODE=$* VIEW_SDC="$(call view_mode_files,$*)")
