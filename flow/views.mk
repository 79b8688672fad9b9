# Hand-off views of both levels for chip integration
VIEWS := $(BUILD)/views
VIEWS_STAMPS := $(call stamp_folder,views)
# A dry run works on a copy of the view stamps, as it does for the two levels
ifneq ($(DRY_RUN),)
VIEWS_DRY_COPY := $(shell if [ -d $(BUILD)/views/stamps ] && [ ! -d $(DRY_FOLDER)/views ]; then \
  mkdir -p $(DRY_FOLDER) && cp -a $(BUILD)/views/stamps $(DRY_FOLDER)/views; fi)
endif
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
views_lower = $(shell echo $(1) | tr A-Z a-z)

# Inputs
# The finished databases and the sign-off parasitics are read where they stand and never named as
# prerequisites, because make would then run their stages again on a stale stamp or timestamp. Every
# view's stamp holds their checksums instead, and views-inputs stops the run while any of them is missing.
SLICE_LIB_TT ?= $(SLICE_ABSTRACT)/l2p_slice_tt.lib
signed_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
VIEWS_TOP_DB := $(TOP_BUILD)/6_final.odb
VIEWS_TOP_MACROS := l2p_slice 4 clk_pll 1

VIEWS_INPUTS := $(sort \
  $(VIEWS_TOP_DB) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v \
  $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(call signed_spef,mehsana_l2p,$(corner)) $(call signed_spef,l2p_slice,$(corner)) \
    $(call top_libs,$(corner))) \
  $(call slice_libs,SS) $(TOP_LEFS) $(SLICE_LEFS) \
  $(foreach mode,$(VIEWS_MODES),constraints/mehsana_l2p_$(mode).sdc constraints/l2p_slice_$(mode).sdc) \
  $(TOP_SDC) $(SLICE_SDC))

views-inputs:
	@missing=0; \
	for input in $(VIEWS_INPUTS); do \
	  if [ ! -s $$input ]; then echo "views: missing input $$input"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: no view was built, because an input is missing"; exit 1; fi

# One OpenROAD session of views_top.tcl: $(1) log name, $(2) settings
# The constraints read a few flow settings from the environment. The views take them unset, as sign-off does.
define views_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "views $(1)"
	@env -u INPUT_HOLD_MARGIN -u FLOW_RESET_HOLD -u IDEAL_PORT_DRIVERS $(2) \
	  /usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(VIEWS_LOGS)/$(1).time \
	  openroad -no_init -threads $(THREADS) -exit flow/common/views_top.tcl > $(VIEWS_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }
	@! grep -q '^Error' $(VIEWS_LOGS)/$(1).log
	@cat $(VIEWS_LOGS)/$(1).time
endef

# Top GDS
# The stream merges the slices in by name, and the PLL stays an empty cell, so the check counts the
# placements of both in the top cell.
$(VIEWS_STAMPS)/mehsana_l2p.gds: stamp-always | views-inputs
	$(call stamp,$(VIEWS_TOP_MACROS),$(TOP_BUILD)/6_final.gds)

$(VIEWS)/mehsana_l2p.gds: $(VIEWS_STAMPS)/mehsana_l2p.gds
	@python3 -c "import sys, klayout.db as kdb; \
	  layout = kdb.Layout(); layout.read(sys.argv[1]); top = layout.cell('mehsana_l2p'); \
	  placed = lambda name: sum(parent.parent_cell_index() == top.cell_index() for parent in layout.cell(name).each_parent_inst()) \
	    if top is not None and layout.cell(name) is not None else 0; \
	  wrong = [f'{placed(name)} of {name} where {count} are expected' for name, count in zip(sys.argv[2::2], sys.argv[3::2]) \
	    if placed(name) != int(count)]; \
	  sys.exit(f'views: {sys.argv[1]} places ' + ', '.join(wrong) + ' in mehsana_l2p') if wrong else None" \
	  $(TOP_BUILD)/6_final.gds $(VIEWS_TOP_MACROS)
	cp $(TOP_BUILD)/6_final.gds $@

# Top LEF
$(VIEWS_STAMPS)/mehsana_l2p.lef: flow/common/views_top.tcl stamp-always | views-inputs
	$(call stamp,,$(VIEWS_TOP_DB))

$(VIEWS)/mehsana_l2p.lef: $(VIEWS_STAMPS)/mehsana_l2p.lef
	$(call views_session,mehsana_l2p_lef,VIEW=lef INPUT_DB=$(VIEWS_TOP_DB) OUTPUT=$@)

# Top Liberty of the functional mode, one corner a session: $(1) corner, $(2) its file name
define views_top_lib
$(VIEWS_STAMPS)/mehsana_l2p_$(2).lib: flow/common/views_top.tcl $(TOP_SDC) stamp-always | views-inputs
	$$(call stamp,$(VIEWS_TOP_MACROS),$(VIEWS_TOP_DB) $(call signed_spef,mehsana_l2p,$(1)) $(call top_libs,$(1)))

$(VIEWS)/mehsana_l2p_$(2).lib: $(VIEWS_STAMPS)/mehsana_l2p_$(2).lib
	$$(call views_session,mehsana_l2p_$(2)_lib,VIEW=lib CORNER=$(1) DESIGN=mehsana_l2p INPUT_DB=$(VIEWS_TOP_DB) \
	  LIB_FILES="$(strip $(call top_libs,$(1)))" SPEF=$(call signed_spef,mehsana_l2p,$(1)) \
	  SDC_FILE=constraints/mehsana_l2p_func.sdc MACRO_COUNTS="$(VIEWS_TOP_MACROS)" OUTPUT=$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_lib,$(corner),$(call views_lower,$(corner)))))

# Flat SDC of one level and mode on its final netlist, with the port budgets counted from the clock
# arrival at SS, as in sign-off's setup run: $(1) design, $(2) mode, $(3) files from the build,
# $(4) settings of the session
define views_sdc
$(VIEWS_STAMPS)/$(1)_$(2).sdc: flow/common/views_top.tcl constraints/$(1)_$(2).sdc constraints/$(1)_common.tcl \
  /opt/signoff/sdc.tcl stamp-always | views-inputs
	$$(call stamp,,$(3))

$(VIEWS)/$(1)_$(2).sdc: $(VIEWS_STAMPS)/$(1)_$(2).sdc
	$$(call views_session,$(1)_$(2)_sdc,VIEW=sdc DESIGN=$(1) SDC_FILE=constraints/$(1)_$(2).sdc $(4) OUTPUT=$$@)
endef
VIEWS_TOP_SDC_INPUTS = $(TOP_BUILD)/6_final.v $(call signed_spef,mehsana_l2p,SS) $(call top_libs,SS) $(TOP_LEFS)
VIEWS_TOP_SDC_SETTINGS = NETLIST=$(TOP_BUILD)/6_final.v SPEF=$(call signed_spef,mehsana_l2p,SS) \
  LIB_FILES="$(strip $(call top_libs,SS))" LEF_FILES="$(TOP_LEFS)"
VIEWS_SLICE_SDC_INPUTS = $(SLICE_BUILD)/6_final.v $(call signed_spef,l2p_slice,SS) $(call slice_libs,SS) $(SLICE_LEFS)
VIEWS_SLICE_SDC_SETTINGS = NETLIST=$(SLICE_BUILD)/6_final.v SPEF=$(call signed_spef,l2p_slice,SS) \
  LIB_FILES="$(strip $(call slice_libs,SS))" LEF_FILES="$(SLICE_LEFS)"
$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_sdc,mehsana_l2p,$(mode),$(VIEWS_TOP_SDC_INPUTS),$(VIEWS_TOP_SDC_SETTINGS)))\
  $(eval $(call views_sdc,l2p_slice,$(mode),$(VIEWS_SLICE_SDC_INPUTS),$(VIEWS_SLICE_SDC_SETTINGS))))

# Views taken as they stand: $(1) name in the views folder, $(2) the file copied
define views_copy
$(VIEWS_STAMPS)/$(1): stamp-always | views-inputs
	$$(call stamp,,$(2))

$(VIEWS)/$(1): $(VIEWS_STAMPS)/$(1)
	cp $(2) $$@
endef
VIEWS_COPIES := \
  mehsana_l2p.v=$(TOP_BUILD)/6_final.v \
  l2p_slice.v=$(SLICE_BUILD)/6_final.v \
  l2p_slice.gds=$(SLICE_BUILD)/6_final.gds \
  l2p_slice.lef=$(SLICE_LEF) \
  $(foreach corner,$(VIEWS_CORNERS),\
    l2p_slice_$(call views_lower,$(corner)).lib=$(SLICE_LIB_$(corner)) \
    mehsana_l2p_$(call views_lower,$(corner)).spef=$(call signed_spef,mehsana_l2p,$(corner)) \
    l2p_slice_$(call views_lower,$(corner)).spef=$(call signed_spef,l2p_slice,$(corner)))
$(foreach copy,$(VIEWS_COPIES),$(eval $(call views_copy,$(firstword $(subst =, ,$(copy))),$(lastword $(subst =, ,$(copy))))))

# Manifest of every view, for the release record
VIEWS_FILES := $(addprefix $(VIEWS)/,mehsana_l2p.gds mehsana_l2p.lef \
  $(foreach corner,$(VIEWS_CORNERS),mehsana_l2p_$(call views_lower,$(corner)).lib) \
  $(foreach mode,$(VIEWS_MODES),mehsana_l2p_$(mode).sdc l2p_slice_$(mode).sdc) \
  $(foreach copy,$(VIEWS_COPIES),$(firstword $(subst =, ,$(copy)))))

$(VIEWS)/MANIFEST: $(VIEWS_FILES) scripts/views_manifest.sh
	scripts/views_manifest.sh $(VIEWS) $(sort $(notdir $(VIEWS_FILES)))

views: $(VIEWS)/MANIFEST

.PHONY: views views-inputs
