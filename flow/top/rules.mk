# Top level: ORFS synthesis, then the top's floorplan and the shared stages to GDS
TOP_BUILD := $(BUILD)/top
TOP_STAMPS := $(call stamp_folder,top)
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/mehsana_l2p/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/mehsana_l2p/base
TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_NLDM = $(TOP_ASAP7)/lib/NLDM

TOP_RTL_FILES := $(wildcard rtl/spine/*.sv rtl/common/*.sv)
TOP_SDC := constraints/mehsana_l2p_func.sdc constraints/mehsana_l2p_common.tcl /opt/signoff/sdc.tcl

# The platform overwrites DONT_USE_CELLS from a design's config, so it goes on make's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Views of the slice, one file a corner. The stages up to detailed route read the views of the slice with
# its clock tree (TOP_LAYOUT_VIEWS), so that the top is laid out while the slice routes. The ECO rounds,
# the final stage, sign-off and the hand-off views read those of the routed slice (SLICE_ABSTRACT, of
# SLICE_ABSTRACT_STAGE in the slice's rules).
SLICE_ABSTRACT ?= $(BUILD)/slice/abstract
SLICE_LEF ?= $(SLICE_ABSTRACT)/l2p_slice.lef
SLICE_LIB_SS ?= $(SLICE_ABSTRACT)/l2p_slice_ss.lib
SLICE_LIB_FF ?= $(SLICE_ABSTRACT)/l2p_slice_ff.lib
TOP_LAYOUT_VIEWS ?= $(BUILD)/slice/abstract_cts

# Cell libraries of the synthesis Vt flavours, the slice abstract and the PLL, at each corner; $(2) names
# the folder of the slice views where they are not the routed slice's
TOP_VTS := $(patsubst %VT,%,$(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/top/config.mk))
top_libs = $(foreach vt,$(TOP_VTS),\
  $(TOP_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(if $(2),$(2)/l2p_slice_$(shell echo $(1) | tr A-Z a-z).lib,$(SLICE_LIB_$(1))) views/clk_pll_$(shell echo $(1) | tr A-Z a-z).lib
top_lefs = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(1) views/clk_pll.lef
TOP_LEFS = $(call top_lefs,$(SLICE_LEF))
TOP_LAYOUT_LEFS = $(call top_lefs,$(TOP_LAYOUT_VIEWS)/l2p_slice.lef)

# Files that load.tcl reads in every OpenROAD stage
TOP_LOAD = flow/common/load.tcl $(TOP_SDC) $(TOP_ASAP7)/setRC.tcl $(call top_libs,SS) $(call top_libs,FF)
TOP_LAYOUT_LOAD = flow/common/load.tcl $(TOP_SDC) $(TOP_ASAP7)/setRC.tcl $(call top_libs,SS,$(TOP_LAYOUT_VIEWS)) \
  $(call top_libs,FF,$(TOP_LAYOUT_VIEWS))

# Settings by stage

# Synthesis
TOP_SYNTH_SETTINGS = DONT_USE_CELLS="$(TOP_DONT_USE)" SLICE_LEF=$(TOP_LAYOUT_VIEWS)/l2p_slice.lef \
  SLICE_LIB_SLOW=$(TOP_LAYOUT_VIEWS)/l2p_slice_ss.lib

# Every OpenROAD stage: constraints, libraries, wire RC and cells kept out
top_load_settings = \
  SDC_FILE=constraints/mehsana_l2p_func.sdc \
  LIB_FILES_SS="$(strip $(call top_libs,SS,$(1)))" \
  LIB_FILES_FF="$(strip $(call top_libs,FF,$(1)))" \
  SET_RC_TCL=$(TOP_ASAP7)/setRC.tcl \
  DONT_USE="$(TOP_DONT_USE)" \
  FREE_TEST_PINS="scan_en"
TOP_LOAD_SETTINGS = $(call top_load_settings)
TOP_LAYOUT_LOAD_SETTINGS = $(call top_load_settings,$(TOP_LAYOUT_VIEWS))

# Cell, slice and PLL abstracts, which the floorplan and the slice view swap read
TOP_LEF_SETTINGS = LEF_FILES="$(TOP_LEFS)"
TOP_LAYOUT_LEF_SETTINGS = LEF_FILES="$(TOP_LAYOUT_LEFS)"

# Floorplan; the placement repair reads the tap cell too
TOP_FLOORPLAN_SETTINGS = \
  DESIGN=mehsana_l2p \
  MAKE_TRACKS=$(TOP_ASAP7)/openRoad/make_tracks.tcl \
  TAP_CELL=TAPCELL_ASAP7_75t_$(firstword $(TOP_VTS)) \
  TOP_BUILD=$(TOP_BUILD)

# Routing layers, from global placement to the slice view swap, which reads the signal layers
TOP_LAYER_SETTINGS = \
  SIGNAL_LAYERS=M2-M7 \
  CLOCK_LAYERS=M4-M7

# Scan swap and stitch
TOP_SCAN_SETTINGS = SCAN_KEEP="u_reset_control.u_*_reset.stage*"
TOP_STITCH_SETTINGS = \
  SCAN_CHAINS="u_pll/CLKOUT:16 u_pll/CLKOUT:17 u_pll/CLKOUT:18 u_pll/CLKOUT:19 pclk:20 ref_clk:21" \
  SCAN_SPLIT_INST=u_pll

# Global placement and legalisation
TOP_GPLACE_SETTINGS = PLACE_DENSITY=0.65
TOP_PLACE_SETTINGS = \
  TIE_PORTS="TIEHIx1_ASAP7_75t_$(firstword $(TOP_VTS))/H TIELOx1_ASAP7_75t_$(firstword $(TOP_VTS))/L" \
  SETUP_REPAIR=0

# Constraints from the clock tree on: input hold margin, and the reset ports' shift-mode hold relation
TOP_CONSTRAINT_SETTINGS = \
  INPUT_HOLD_MARGIN=30 \
  FLOW_RESET_HOLD=1

# Clock tree
TOP_CTS_SETTINGS = \
  CLOCK_RC_LAYER=M6 \
  SRAM_MASTERS=none \
  CLOCK_TRUNK_TCL=flow/top/clock_trunk.tcl \
  PLL_RING=10 \
  TRUNK_STAGES=3 \
  TRUNK_BUFFER=BUFx12f_ASAP7_75t_$(firstword $(TOP_VTS)) \
  SLICE_BRANCH_BUFFER=BUFx12f_ASAP7_75t_$(firstword $(TOP_VTS)) \
  SPINE_TAP_HEIGHT=50 \
  CLOCK_BALANCE_TCL=flow/top/balance_spine.tcl \
  SLICE_TIMING_MODEL=$(TOP_LAYOUT_VIEWS)/l2p_slice_ss.lib \
  BALANCE_CORNER=SS \
  SLICE_TRIM_BUFFERS="$(addsuffix _ASAP7_75t_$(firstword $(TOP_VTS)),BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4)" \
  SLICE_PIN_TOLERANCE=1 \
  BALANCE_BUFFER=BUFx4_ASAP7_75t_$(firstword $(TOP_VTS)) \
  BALANCE_LIMIT=30 \
  BALANCE_STEP_BUFFERS="$(addsuffix _ASAP7_75t_$(firstword $(TOP_VTS)),BUFx4 BUFx6f BUFx8 BUFx12f)" \
  BALANCE_LEAF_PASSES=3 \
  UPDATE_OFFSET=25 \
  CTS_BUFFERS="$(addsuffix _ASAP7_75t_$(firstword $(TOP_VTS)),BUFx4 BUFx8 BUFx12f)"

# Repair after the tree and at global route, with nets kept out of the PLL ring; the ECO reads the
# margins and hold cells too
TOP_REPAIR_SETTINGS = \
  PRE_LEGALIZE_TCL=flow/top/ring_guard.tcl \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R" \
  SETUP_MARGIN=5 \
  HOLD_MARGIN=10
TOP_MARGIN_SETTINGS = $(filter SETUP_MARGIN=% HOLD_MARGIN=% HOLD_CELLS=%,$(TOP_REPAIR_SETTINGS))

# Global route
TOP_GRT_SETTINGS = \
  SLEW_MARGIN=20 \
  LAYER_ADJUSTMENTS="M2 0.2 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1" \
  GRT_ITERATIONS=10

# ECO rounds
TOP_ECO_SETTINGS = \
  ECO_SETUP_MARGIN=25 \
  ECO_KEEP_MASTERS="HB*" \
  ECO_SETUP_SIZING_ONLY=1

# Fill and extraction; the ECO extracts with the same rules
TOP_FINAL_SETTINGS = \
  FILL_CELLS="$(foreach vt,$(TOP_VTS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))" \
  RCX_RULES=$(TOP_ASAP7)/rcx_patterns.rules
TOP_RCX_SETTINGS = $(filter RCX_RULES=%,$(TOP_FINAL_SETTINGS))

# Every stage is given the settings up to placement, and the stages from the clock tree on also those
# after it. Each stage's stamp holds only the groups that its scripts read.
TOP_STAGE_SETTINGS = \
  $(TOP_FLOORPLAN_SETTINGS) \
  $(TOP_LAYER_SETTINGS) \
  $(TOP_SCAN_SETTINGS) \
  $(TOP_GPLACE_SETTINGS) \
  $(TOP_STITCH_SETTINGS) \
  $(TOP_PLACE_SETTINGS) \
  REPORT_DIR=$(TOP_BUILD)/reports
TOP_SETTINGS = $(TOP_LOAD_SETTINGS) $(TOP_LEF_SETTINGS) $(TOP_STAGE_SETTINGS)
TOP_LAYOUT_SETTINGS = $(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_LAYOUT_LEF_SETTINGS) $(TOP_STAGE_SETTINGS)
TOP_ROUTE_SETTINGS = \
  $(TOP_CONSTRAINT_SETTINGS) \
  $(TOP_CTS_SETTINGS) \
  $(TOP_REPAIR_SETTINGS) \
  $(TOP_GRT_SETTINGS) \
  $(TOP_ECO_SETTINGS) \
  $(TOP_FINAL_SETTINGS)
# Stages from the clock tree on load the constraints with their own settings
TOP_ROUTE_LOAD_SETTINGS = $(TOP_LOAD_SETTINGS) $(TOP_CONSTRAINT_SETTINGS)
TOP_LAYOUT_ROUTE_LOAD_SETTINGS = $(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_CONSTRAINT_SETTINGS)

# One OpenROAD stage: $(1) name, $(2) script, $(3) inputs and outputs, $(4) the settings where they are
# the layout stages'
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports$(dry_mark)
	@echo "top $(1)"
	@$(or $(4),$(TOP_SETTINGS)) $(3) /usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(TOP_BUILD)/logs/$(1).time \
	  openroad -no_init -threads $(THREADS) -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@! grep -q '^Error' $(TOP_BUILD)/logs/$(1).log
	@cat $(TOP_BUILD)/logs/$(1).time
endef

# Synthesis
# make -n runs the ORFS make of the recipe as well, so the log folder is made in a dry run too
$(TOP_STAMPS)/synth: $(TOP_RTL_FILES) $(TOP_SDC) flow/top/config.mk $(TOP_LAYOUT_VIEWS)/l2p_slice.lef \
  $(TOP_LAYOUT_VIEWS)/l2p_slice_ss.lib \
  views/clk_pll.lef views/clk_pll_ss.lib stamp-always
	$(call stamp,$(TOP_SYNTH_SETTINGS) FLOW_HOME=$(FLOW_HOME))

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth
	@test -d "$(FLOW_HOME)" || { echo "FLOW_HOME does not name the ORFS flow folder"; exit 1; }$(dry_mark)
	+@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ORFS) clean_synth > /dev/null
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(THREADS) $(TOP_SYNTH_SETTINGS) \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	@grep -m1 ' cells$$' $(TOP_BUILD)/reports/synth_stat.txt

# Floorplan, power grid and bump feed points
$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/bumps.toml $(TOP_LAYOUT_LOAD) \
  $(TOP_LAYOUT_LEFS) $(TOP_ASAP7)/openRoad/make_tracks.tcl stamp-always
	$(call stamp,$(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_LAYOUT_LEF_SETTINGS) $(TOP_FLOORPLAN_SETTINGS))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call top_stage,2_1_floorplan,flow/top/floorplan.tcl,INPUT_NETLIST=$(TOP_BUILD)/synth.v OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))
	@cmp $(TOP_BUILD)/bumps.toml flow/top/bumps.toml || \
	  { echo "bump feed points of this floorplan differ from flow/top/bumps.toml"; rm -f $@; exit 1; }

# Scan swap, placement and stitch
$(TOP_STAMPS)/scan: $(TOP_BUILD)/2_1_floorplan.odb flow/common/scan_swap.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_SCAN_SETTINGS))

$(TOP_BUILD)/2_2_scan.odb: $(TOP_STAMPS)/scan
	$(call top_stage,2_2_scan,flow/common/scan_swap.tcl,INPUT_DB=$(TOP_BUILD)/2_1_floorplan.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/gplace: $(TOP_BUILD)/2_2_scan.odb flow/common/global_place.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS) $(TOP_GPLACE_SETTINGS))

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_STAMPS)/gplace
	$(call top_stage,3_1_gplace,flow/common/global_place.tcl,INPUT_DB=$(TOP_BUILD)/2_2_scan.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/stitch: $(TOP_BUILD)/3_1_gplace.odb flow/common/scan_stitch.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_STITCH_SETTINGS))

$(TOP_BUILD)/3_2_stitch.odb: $(TOP_STAMPS)/stitch
	$(call top_stage,3_2_stitch,flow/common/scan_stitch.tcl,INPUT_DB=$(TOP_BUILD)/3_1_gplace.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/detail: $(TOP_BUILD)/3_2_stitch.odb flow/common/detail_place.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS) $(TOP_PLACE_SETTINGS))

$(TOP_BUILD)/3_3_detail.odb: $(TOP_STAMPS)/detail
	$(call top_stage,3_3_detail,flow/common/detail_place.tcl,INPUT_DB=$(TOP_BUILD)/3_2_stitch.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))

$(TOP_STAMPS)/repair: $(TOP_BUILD)/3_3_detail.odb flow/top/repair.tcl flow/top/ring_guard.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS) $(filter TAP_CELL=%,$(TOP_FLOORPLAN_SETTINGS)))

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/repair
	$(call top_stage,3_4_repair,flow/top/repair.tcl,INPUT_DB=$(TOP_BUILD)/3_3_detail.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))
	@cat $(TOP_BUILD)/reports/top_place_summary.txt

# Clock tree, routing and fill
$(TOP_STAMPS)/cts: $(TOP_BUILD)/3_place.odb flow/common/cts.tcl flow/top/clock_trunk.tcl flow/top/balance_spine.tcl \
  flow/top/ring_guard.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_ROUTE_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_REPAIR_SETTINGS))

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts
	$(call top_stage,4_cts,flow/common/cts.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/3_place.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))
	@cat $(TOP_BUILD)/reports/cts_summary.txt

$(TOP_STAMPS)/grt: $(TOP_BUILD)/4_cts.odb flow/common/global_route.tcl flow/top/ring_guard.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_ROUTE_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_GRT_SETTINGS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(call top_stage,5_1_grt,flow/common/global_route.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/4_cts.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))
	@cat $(TOP_BUILD)/reports/grt_summary.txt

$(TOP_STAMPS)/route: $(TOP_BUILD)/5_1_grt.odb flow/common/detail_route.tcl $(TOP_LAYOUT_LOAD) stamp-always
	$(call stamp,$(TOP_LAYOUT_ROUTE_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS))

$(TOP_BUILD)/5_2_route.odb: $(TOP_STAMPS)/route
	$(call top_stage,5_2_route,flow/common/detail_route.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_1_grt.odb OUTPUT_DB=$@,$(TOP_LAYOUT_SETTINGS))

# Repair of the last setup, hold and slew misses on the routed wires, then the router on the nets that
# changed and on the nets at the detailed router's last markers. The round's own markers are kept for
# the second round, because that round writes the same report again.
TOP_ECO_STAMP_SETTINGS = $(TOP_ROUTE_LOAD_SETTINGS) $(TOP_LAYER_SETTINGS) $(TOP_MARGIN_SETTINGS) $(TOP_ECO_SETTINGS) $(TOP_RCX_SETTINGS)

$(TOP_STAMPS)/eco: $(TOP_BUILD)/5_2_route.odb flow/common/extract.tcl flow/common/eco.tcl $(TOP_LOAD) \
  $(TOP_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(TOP_ECO_STAMP_SETTINGS),$(TOP_BUILD)/reports/route_drc.rpt)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_STAMPS)/eco
	$(call top_stage,5_3_extract,flow/common/extract.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_2_route.odb OUTPUT_SPEF=$(TOP_BUILD)/5_2_route.spef)
	$(call top_stage,5_3_eco,flow/common/eco.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_2_route.odb INPUT_SPEF=$(TOP_BUILD)/5_2_route.spef \
	  ECO_MARKERS=$(TOP_BUILD)/reports/route_drc.rpt OUTPUT_DB=$@)
	cp $(TOP_BUILD)/reports/eco_route_drc.rpt $(TOP_BUILD)/reports/eco1_route_drc.rpt
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# A second ECO round on the first one's database, with the nets at its router's last markers routed
# again. In top-route-10 the first round's router repeated 420 markers on nets that it had added or
# resized for 60 rounds, and the second round took them to 0 in six.
$(TOP_STAMPS)/eco2: $(TOP_BUILD)/5_3_eco.odb flow/common/extract.tcl flow/common/eco.tcl $(TOP_LOAD) \
  $(TOP_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(TOP_ECO_STAMP_SETTINGS),$(TOP_BUILD)/reports/eco1_route_drc.rpt)

$(TOP_BUILD)/5_3_eco2.odb: $(TOP_STAMPS)/eco2
	$(call top_stage,5_3_extract2,flow/common/extract.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_3_eco.odb OUTPUT_SPEF=$(TOP_BUILD)/5_3_eco.spef)
	$(call top_stage,5_3_eco2,flow/common/eco.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_3_eco.odb INPUT_SPEF=$(TOP_BUILD)/5_3_eco.spef \
	  ECO_MARKERS=$(TOP_BUILD)/reports/eco1_route_drc.rpt OUTPUT_DB=$@)
	cp $(TOP_BUILD)/reports/eco_route_drc.rpt $(TOP_BUILD)/reports/eco2_route_drc.rpt
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# Hold repair in scan shift on the routed wires. The other stages read the functional constraints only,
# where the core reset synchronizer runs on clk, so rst_n into it has no hold relation there. In shift the
# synchronizer runs on ref_clk through the PLL bypass and rst_n is a plain input, and top-route-12 missed
# its removal check by 10.0 ps at SS. The round reads the shift constraints with scan_en and test_mode held
# as sign-off holds them. Its input margin is the offset of the port budgets' reference register: with
# both corners in one session the flow picks one register for both (u_dispatch.upd_ready), and leaves the
# slice views out of the mean arrival, while sign-off picks one a corner. On top-route-12 the flow read
# rst_n's removal 15.0 ps better than sign-off at SS and 13.8 ps at FF.
TOP_SHIFT_ECO_SETTINGS = \
  SDC_FILE=constraints/mehsana_l2p_shift.sdc \
  FREE_TEST_PINS= \
  INPUT_HOLD_MARGIN=20

$(TOP_STAMPS)/eco_shift: $(TOP_BUILD)/5_3_eco2.odb flow/common/extract.tcl flow/common/eco.tcl $(TOP_LOAD) \
  constraints/mehsana_l2p_shift.sdc $(TOP_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(TOP_ECO_STAMP_SETTINGS) $(TOP_SHIFT_ECO_SETTINGS),$(TOP_BUILD)/reports/eco2_route_drc.rpt)

$(TOP_BUILD)/5_3_eco_shift.odb: $(TOP_STAMPS)/eco_shift
	$(call top_stage,5_3_extract3,flow/common/extract.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_3_eco2.odb OUTPUT_SPEF=$(TOP_BUILD)/5_3_eco2.spef)
	$(call top_stage,5_3_eco_shift,flow/common/eco.tcl,$(TOP_ROUTE_SETTINGS) $(TOP_SHIFT_ECO_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_3_eco2.odb \
	  INPUT_SPEF=$(TOP_BUILD)/5_3_eco2.spef ECO_MARKERS=$(TOP_BUILD)/reports/eco2_route_drc.rpt OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# The routed top over the slice abstract that sign-off reads, which may be newer than the one it was routed with
$(TOP_STAMPS)/views: $(TOP_BUILD)/5_3_eco_shift.odb flow/top/slice_views.tcl $(TOP_LEFS) stamp-always
	$(call stamp,$(TOP_LEF_SETTINGS) $(filter SIGNAL_LAYERS=%,$(TOP_LAYER_SETTINGS)))

$(TOP_BUILD)/5_4_views.odb: $(TOP_STAMPS)/views
	@$(TOP_SETTINGS) WRITE_DEF=1 INPUT_DB=$(TOP_BUILD)/5_3_eco_shift.odb OUTPUT_DB=$@ openroad -no_init -exit flow/top/slice_views.tcl > $(TOP_BUILD)/logs/5_4_views_def.log 2>&1$(dry_mark)
	@$(TOP_SETTINGS) OUTPUT_DB=$@ openroad -no_init -exit flow/top/slice_views.tcl > $(TOP_BUILD)/logs/5_4_views.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_4_views.log; exit 1; }

$(TOP_STAMPS)/final: $(TOP_BUILD)/5_4_views.odb flow/common/final.tcl $(TOP_LOAD) $(TOP_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(TOP_ROUTE_LOAD_SETTINGS) $(TOP_FINAL_SETTINGS))

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final
	$(call top_stage,6_final,flow/common/final.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_BUILD)/5_4_views.odb OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/final_summary.txt

# GDS with the cells and the routed slice merged in; the PLL is a black box with no layout here
TOP_LAYOUTS = $(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/slice/6_final.gds

$(TOP_STAMPS)/gds: $(STREAM_SCRIPTS) $(TOP_LEFS) $(TOP_LAYOUTS) stamp-always | $(TOP_BUILD)/6_final.odb
	$(call stamp,mehsana_l2p clk_pll|fakeram_256x64,$(TOP_BUILD)/6_final.def)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds
	flow/common/stream.sh $(TOP_BUILD)/6_final.def $@ mehsana_l2p \
	  "$(TOP_LEFS)" \
	  "$(TOP_LAYOUTS)" \
	  'clk_pll|fakeram_256x64' > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }$(dry_mark)

# README picture of the final top with the final slice drawn in each placement. It draws the DEFs that
# are there and builds neither level, so the LEFs are not prerequisites.
TOP_PICTURE_LEFS = $(TOP_LEFS) $(filter-out $(TOP_LEFS),$(SLICE_LEFS))

$(TOP_BUILD)/picture.png: scripts/layout_picture.py $(TOP_BUILD)/6_final.def $(BUILD)/slice/6_final.def
	@mkdir -p $(TOP_BUILD)/logs
	klayout -zz -r scripts/layout_picture.py \
	  -rd top_def=$(TOP_BUILD)/6_final.def \
	  -rd slice_def=$(BUILD)/slice/6_final.def \
	  -rd lef_files="$(TOP_PICTURE_LEFS)" \
	  -rd ring=$(patsubst PLL_RING=%,%,$(filter PLL_RING=%,$(TOP_CTS_SETTINGS))) \
	  -rd png=$@ -rd width=640 > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/picture.log

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco_shift.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
picture: $(TOP_BUILD)/picture.png

# Floorplan, power and scan targets on the placed top
TOP_CHECK_DB ?= $(TOP_BUILD)/3_place.odb
top-check: $(TOP_CHECK_DB)
	@$(TOP_SETTINGS) INPUT_DB=$(TOP_CHECK_DB) openroad -no_init -threads $(THREADS) -exit scripts/check_top_floorplan.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final picture top-check
