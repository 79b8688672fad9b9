# Top level: ORFS synthesis, then the top's floorplan and the shared placement stages
TOP_BUILD := $(BUILD)/top
TOP_ORFS := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/mehsana_l2p/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/mehsana_l2p/base
TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_NLDM = $(TOP_ASAP7)/lib/NLDM

# The platform overwrites DONT_USE_CELLS from a design's config, so it goes on make's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ABSTRACT ?= $(BUILD)/slice/abstract
SLICE_LEF ?= $(SLICE_ABSTRACT)/l2p_slice.lef
SLICE_LIB_SS ?= $(SLICE_ABSTRACT)/l2p_slice_ss.lib
SLICE_LIB_FF ?= $(SLICE_ABSTRACT)/l2p_slice_ff.lib

# Cell libraries of the synthesis Vt flavours, the slice abstract and the PLL, at each corner
TOP_VTS := $(patsubst %VT,%,$(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/top/config.mk))
top_libs = $(foreach vt,$(TOP_VTS),\
  $(TOP_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(SLICE_LIB_$(1)) views/clk_pll_$(shell echo $(1) | tr A-Z a-z).lib

# Stage settings
TOP_SETTINGS = \
  DESIGN=mehsana_l2p \
  SDC_FILE=constraints/mehsana_l2p_func.sdc \
  LEF_FILES="$(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF) views/clk_pll.lef" \
  LIB_FILES_SS="$(strip $(call top_libs,SS))" \
  LIB_FILES_FF="$(strip $(call top_libs,FF))" \
  SET_RC_TCL=$(TOP_ASAP7)/setRC.tcl \
  MAKE_TRACKS=$(TOP_ASAP7)/openRoad/make_tracks.tcl \
  DONT_USE="$(TOP_DONT_USE)" \
  FREE_TEST_PINS="scan_en" \
  TAP_CELL=TAPCELL_ASAP7_75t_$(firstword $(TOP_VTS)) \
  TIE_PORTS="TIEHIx1_ASAP7_75t_$(firstword $(TOP_VTS))/H TIELOx1_ASAP7_75t_$(firstword $(TOP_VTS))/L" \
  PLACE_DENSITY=0.65 \
  SETUP_REPAIR=0 \
  SIGNAL_LAYERS=M2-M7 \
  CLOCK_LAYERS=M4-M7 \
  SCAN_CHAINS="u_pll/CLKOUT:16 u_pll/CLKOUT:17 u_pll/CLKOUT:18 u_pll/CLKOUT:19 pclk:20 ref_clk:21" \
  SCAN_KEEP="u_reset_control.u_*_reset.stage*" \
  SCAN_SPLIT_INST=u_pll \
  REPORT_DIR=$(TOP_BUILD)/reports \
  TOP_BUILD=$(TOP_BUILD)

# One OpenROAD stage: $(1) name, $(2) script, $(3) inputs and outputs
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top $(1)"
	@$(TOP_SETTINGS) $(3) /usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(TOP_BUILD)/logs/$(1).time \
	  openroad -no_init -threads $(THREADS) -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@! grep -q '^Error' $(TOP_BUILD)/logs/$(1).log
	@cat $(TOP_BUILD)/logs/$(1).time
endef

# Synthesis
$(TOP_BUILD)/synth.v: flow/top/config.mk constraints/mehsana_l2p_func.sdc $(wildcard rtl/spine/*.sv rtl/common/*.sv) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF)
	@test -d "$(FLOW_HOME)" || { echo "FLOW_HOME does not name the ORFS flow folder"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ORFS) clean_synth > /dev/null
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SS) \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	@grep -m1 ' cells$$' $(TOP_BUILD)/reports/synth_stat.txt

# Floorplan, power grid and bump feed points
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/load.tcl
	$(call top_stage,2_1_floorplan,flow/top/floorplan.tcl,INPUT_NETLIST=$(TOP_BUILD)/synth.v OUTPUT_DB=$@)
	@cmp $(TOP_BUILD)/bumps.toml flow/top/bumps.toml || \
	  { echo "bump feed points of this floorplan differ from flow/top/bumps.toml"; rm -f $@; exit 1; }

# Scan swap, placement and stitch
$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/common/scan_swap.tcl
	$(call top_stage,2_2_scan,flow/common/scan_swap.tcl,INPUT_DB=$< OUTPUT_DB=$@)

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/2_2_scan.odb flow/common/global_place.tcl
	$(call top_stage,3_1_gplace,flow/common/global_place.tcl,INPUT_DB=$< OUTPUT_DB=$@)

$(TOP_BUILD)/3_2_stitch.odb: $(TOP_BUILD)/3_1_gplace.odb flow/common/scan_stitch.tcl
	$(call top_stage,3_2_stitch,flow/common/scan_stitch.tcl,INPUT_DB=$< OUTPUT_DB=$@)

$(TOP_BUILD)/3_3_detail.odb: $(TOP_BUILD)/3_2_stitch.odb flow/common/detail_place.tcl
	$(call top_stage,3_3_detail,flow/common/detail_place.tcl,INPUT_DB=$< OUTPUT_DB=$@)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_3_detail.odb flow/top/repair.tcl constraints/mehsana_l2p_common.tcl flow/top/ring_guard.tcl
	$(call top_stage,3_4_repair,flow/top/repair.tcl,INPUT_DB=$< OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/top_place_summary.txt

# Clock tree, routing and fill
TOP_ROUTE_SETTINGS = \
  CLOCK_RC_LAYER=M6 \
  SRAM_MASTERS=none \
  CLOCK_TRUNK_TCL=flow/top/clock_trunk.tcl \
  PLL_RING=10 \
  TRUNK_STAGES=3 \
  TRUNK_BUFFER=BUFx12f_ASAP7_75t_$(firstword $(TOP_VTS)) \
  CLOCK_BALANCE_TCL=flow/top/balance_spine.tcl \
  PRE_LEGALIZE_TCL=flow/top/ring_guard.tcl \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R" \
  SLICE_TIMING_MODEL=$(SLICE_LIB_SS) \
  BALANCE_CORNER=SS \
  BALANCE_BUFFER=BUFx4_ASAP7_75t_$(firstword $(TOP_VTS)) \
  BALANCE_LIMIT=30 \
  CTS_BUFFERS="$(addsuffix _ASAP7_75t_$(firstword $(TOP_VTS)),BUFx4 BUFx8 BUFx12f)" \
  SETUP_MARGIN=5 \
  HOLD_MARGIN=10 \
  INPUT_HOLD_MARGIN=30 \
  ECO_SETUP_MARGIN=25 \
  ECO_KEEP_MASTERS="HB*" \
  FLOW_RESET_HOLD=1 \
  SLEW_MARGIN=20 \
  LAYER_ADJUSTMENTS="M2 0.2 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1" \
  GRT_ITERATIONS=10 \
  FILL_CELLS="$(foreach vt,$(TOP_VTS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))" \
  RCX_RULES=$(TOP_ASAP7)/rcx_patterns.rules

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/common/cts.tcl flow/top/clock_trunk.tcl flow/top/balance_spine.tcl \
  flow/top/ring_guard.tcl $(SLICE_LIB_SS) $(SLICE_LIB_FF)
	$(call top_stage,4_cts,flow/common/cts.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/cts_summary.txt

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/common/global_route.tcl flow/top/ring_guard.tcl
	$(call top_stage,5_1_grt,flow/common/global_route.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/grt_summary.txt

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/common/detail_route.tcl
	$(call top_stage,5_2_route,flow/common/detail_route.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< OUTPUT_DB=$@)

# Repair of the last setup, hold and slew misses on the routed wires, then the router on the nets that
# changed and on the nets at the detailed router's last markers
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb flow/common/extract.tcl flow/common/eco.tcl
	$(call top_stage,5_3_extract,flow/common/extract.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< OUTPUT_SPEF=$(TOP_BUILD)/5_2_route.spef)
	$(call top_stage,5_3_eco,flow/common/eco.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< INPUT_SPEF=$(TOP_BUILD)/5_2_route.spef \
	  ECO_MARKERS=$(TOP_BUILD)/reports/route_drc.rpt OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# A second ECO round on the first one's database, with the nets at its router's last markers routed
# again. In top-route-10 the first round's router repeated 420 markers on nets that it had added or
# resized for 60 rounds, and the second round took them to 0 in six.
$(TOP_BUILD)/5_3_eco2.odb: $(TOP_BUILD)/5_3_eco.odb flow/common/extract.tcl flow/common/eco.tcl
	cp $(TOP_BUILD)/reports/eco_route_drc.rpt $(TOP_BUILD)/reports/eco1_route_drc.rpt
	$(call top_stage,5_3_extract2,flow/common/extract.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< OUTPUT_SPEF=$(TOP_BUILD)/5_3_eco.spef)
	$(call top_stage,5_3_eco2,flow/common/eco.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< INPUT_SPEF=$(TOP_BUILD)/5_3_eco.spef \
	  ECO_MARKERS=$(TOP_BUILD)/reports/eco1_route_drc.rpt OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# The routed top over the slice abstract that sign-off reads, which may be newer than the one it was routed with
$(TOP_BUILD)/5_4_views.odb: $(TOP_BUILD)/5_3_eco2.odb flow/top/slice_views.tcl $(SLICE_LEF)
	@$(TOP_SETTINGS) WRITE_DEF=1 INPUT_DB=$< OUTPUT_DB=$@ openroad -no_init -exit flow/top/slice_views.tcl > $(TOP_BUILD)/logs/5_4_views_def.log 2>&1
	@$(TOP_SETTINGS) OUTPUT_DB=$@ openroad -no_init -exit flow/top/slice_views.tcl > $(TOP_BUILD)/logs/5_4_views.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_4_views.log; exit 1; }

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_views.odb flow/common/final.tcl
	$(call top_stage,6_final,flow/common/final.tcl,$(TOP_ROUTE_SETTINGS) INPUT_DB=$< OUTPUT_DB=$@)
	@cat $(TOP_BUILD)/reports/final_summary.txt

# GDS with the cells and the routed slice merged in; the PLL is a black box with no layout here
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(BUILD)/slice/6_final.gds flow/common/stream.sh
	flow/common/stream.sh $(TOP_BUILD)/6_final.def $@ mehsana_l2p \
	  "$(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF) views/clk_pll.lef" \
	  "$(foreach vt,$(TOP_VTS),$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/slice/6_final.gds" \
	  'clk_pll|fakeram_256x64' > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco2.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

# Floorplan, power and scan targets on the placed top
TOP_CHECK_DB ?= $(TOP_BUILD)/3_place.odb
top-check: $(TOP_BUILD)/3_place.odb
	@$(TOP_SETTINGS) INPUT_DB=$(TOP_CHECK_DB) openroad -no_init -threads $(THREADS) -exit scripts/check_top_floorplan.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-check
