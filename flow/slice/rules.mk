# l2p_slice: ORFS synthesis, then the own OpenROAD stages to GDS and the abstract

SLICE_BUILD := $(BUILD)/slice
SLICE_STAMPS := $(call stamp_folder,slice)
SLICE_ORFS := $(abspath $(SLICE_BUILD))/orfs
SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/asap7/l2p_slice/base
SLICE_ORFS_REPORTS := $(SLICE_ORFS)/reports/asap7/l2p_slice/base
SLICE_ASAP7 = $(FLOW_HOME)/platforms/asap7
SLICE_NLDM = $(SLICE_ASAP7)/lib/NLDM

SLICE_RTL_FILES := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SLICE_SDC := constraints/l2p_slice_func.sdc constraints/l2p_slice_common.tcl /opt/signoff/sdc.tcl

# The platform overwrites DONT_USE_CELLS from a design's config, so it goes on make's command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The OpenROAD stages may size the scan flops that the scan swap puts in: SDFHx1 has 120 ps of
# clock-to-output at SS, and the coalescer's registered closed flags drive seven loads from it
# (slice-route-14). The negative-edge scan flops stay out.
SLICE_STAGE_DONT_USE := $(filter-out SDF*,$(SLICE_DONT_USE)) SDFL*

# Cell libraries of the Vt flavours that synthesis uses, at each corner
SLICE_VTS := $(patsubst %VT,%,$(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/slice/config.mk))
slice_libs = $(foreach vt,$(SLICE_VTS),\
  $(SLICE_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(SLICE_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(SLICE_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(SLICE_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(SLICE_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(SLICE_NLDM)/fakeram_256x64.lib
SLICE_LEFS = $(SLICE_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SLICE_VTS),$(SLICE_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_ASAP7)/lef/fakeram_256x64.lef

# Files that load.tcl reads in every OpenROAD stage, for the corners given
slice_load = flow/common/load.tcl $(SLICE_SDC) $(SLICE_ASAP7)/setRC.tcl $(foreach corner,$(1),$(call slice_libs,$(corner)))
SLICE_LOAD = $(call slice_load,SS FF)

# Settings by stage

# Synthesis
SLICE_SYNTH_SETTINGS = DONT_USE_CELLS="$(SLICE_DONT_USE)"

# Every OpenROAD stage: constraints, wire RC, cells kept out and the libraries of each corner loaded
SLICE_LOAD_SETTINGS = \
  SDC_FILE=constraints/l2p_slice_func.sdc \
  SET_RC_TCL=$(SLICE_ASAP7)/setRC.tcl \
  DONT_USE="$(SLICE_STAGE_DONT_USE)" \
  FREE_TEST_PINS="scan_en test_mode"
slice_corner_settings = $(foreach corner,$(1),LIB_FILES_$(corner)="$(strip $(call slice_libs,$(corner)))")
SLICE_CORNER_SETTINGS = $(call slice_corner_settings,SS FF)

# Floorplan; the abstracts read the design name too
SLICE_FLOORPLAN_SETTINGS = \
  DESIGN=l2p_slice \
  LEF_FILES="$(SLICE_LEFS)" \
  MAKE_TRACKS=$(SLICE_ASAP7)/openRoad/make_tracks.tcl \
  TAP_CELL=TAPCELL_ASAP7_75t_$(firstword $(SLICE_VTS)) \
  CORE_UTILIZATION=53 \
  CORE_ASPECT_RATIO=1.5 \
  PLACE_GROWTH=1.06

# Routing layers, from global placement to the ECO
SLICE_LAYER_SETTINGS = \
  SIGNAL_LAYERS=M2-M5 \
  CLOCK_LAYERS=M4-M5

# Global placement
SLICE_GPLACE_SETTINGS = PLACE_DENSITY=0.60
# A partial blockage (PLACE_BLOCKAGE: x1 y1 x2 y2 um and the density in percent) lowers the placement
# density over a router spot. The coalescer of 40 entries needed one over 30 x 44 um (slice-route-15).
# At 16 entries it is a third of that size, and the placed slice routes globally without overflow and
# without the blockage (slice-route-16), so none is set.
SLICE_PLACE_BLOCKAGE ?=
SLICE_BLOCKAGE_SETTINGS = $(if $(SLICE_PLACE_BLOCKAGE),PLACE_BLOCKAGE="$(SLICE_PLACE_BLOCKAGE)")

# Scan stitch
SLICE_STITCH_SETTINGS = SCAN_CHAINS="clk:0 clk:1 clk:2 clk:3"

# Legalisation and repair after placement
SLICE_PLACE_SETTINGS = \
  TIE_PORTS="TIEHIx1_ASAP7_75t_$(firstword $(SLICE_VTS))/H TIELOx1_ASAP7_75t_$(firstword $(SLICE_VTS))/L" \
  SETUP_REPAIR=1
# Padding at legalisation over a router spot (PAD_AREA: x1 y1 x2 y2 um, PAD_SITES on each side) served
# the coalescer of 40 entries (slice-route-15) and is not set for the one of 16
SLICE_PADDING_SETTINGS ?=

# Clock tree
# The filler placer fills beside each cell with a filler of its own Vt implant (DPL-0050 stopped the final
# stage when only the first flavour was listed), so every flavour that synthesis uses is listed.
SLICE_FILL_CELLS := $(foreach vt,$(SLICE_VTS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
# Skew inside the slice was 87 ps on slice-route-15: SRAM pins hung on copies of leaf buffers up to
# 48 um away, and the builder's extra levels under the clock gates, made them late, and short free
# branches early. Each SRAM now gets a two-buffer branch from the tree level that clocks it just before
# the latest register, the gates drive their registers directly, and early leaf nets get a buffer until
# they are within 30 ps of the latest sink (91 to 36 ps at global route on that placement).
# A gate drives up to 32 registers with no buffer below it, so it is an ICGx8DC: with ICGx4 the clock
# pins reached 80 ps at TT against the 60 ps limit (slice-route-17), and swapping the gates after
# routing left the ECO's router at 5,000 markers.
# Groups of up to 16 registers a gate: with 32, two delta-queue slot gates still gave 21 pins 70.8 ps at
# TT (slice-route-18). With 16 the worst clock pin at TT read 33.1 ps on placement estimates, against
# 44.2 ps with 32, for 310 gates against 178 (trial on slice-route-18's placement, global route
# -0.5 ps and no overflow).
SLICE_CTS_SETTINGS = \
  CLOCK_RC_LAYER=M5 \
  SRAM_MASTERS=fakeram_256x64 \
  CTS_REMOVE_DELAY_BUFFERS=1 \
  CLOCK_GATE_MASTER=ICGx8DC_ASAP7_75t_$(firstword $(SLICE_VTS)) \
  CLOCK_GATE_FANOUT=16 \
  CTS_NDR=none \
  CTS_BUFFERS="$(addsuffix _ASAP7_75t_$(firstword $(SLICE_VTS)),BUFx4 BUFx8 BUFx12f)" \
  TEST_ENABLE_FANOUT=8 \
  TEST_ENABLE_BUFFER=BUFx4_ASAP7_75t_$(firstword $(SLICE_VTS)) \
  SRAM_CLOCK_BUFFER=BUFx12f_ASAP7_75t_$(firstword $(SLICE_VTS)) \
  CLOCK_GATE_DIRECT=1 \
  CLOCK_TRIM_WINDOW=30 \
  CLOCK_TRIM_BUFFER=BUFx4_ASAP7_75t_$(firstword $(SLICE_VTS))

# Timing repair after the tree and at global route; the ECO reads the margins and hold cells too
# A routability trial can skip setup repair on the command line (make SKIP_SETUP_REPAIR=1); hold
# repair still runs.
# Hold repair may use the kit's delay cells (HOLD_CELLS). Without them the 256 fill data inputs took
# 1,638 buffers, five or six a bit, in the corner where the fill pins meet the line buffers (slice-route-9).
SLICE_REPAIR_SETTINGS = \
  $(if $(SKIP_SETUP_REPAIR),SKIP_SETUP_REPAIR=$(SKIP_SETUP_REPAIR)) \
  SETUP_MARGIN=5 \
  REPAIR_TNS=20 \
  REPAIR_MAX_PASSES=150 \
  HOLD_MARGIN=10 \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R"
SLICE_MARGIN_SETTINGS = $(filter SETUP_MARGIN=% HOLD_MARGIN=% HOLD_CELLS=%,$(SLICE_REPAIR_SETTINGS))

# Fill and extraction; the ECO extracts with the same rules
SLICE_FINAL_SETTINGS = \
  FILL_CELLS="$(SLICE_FILL_CELLS)" \
  RCX_RULES=$(SLICE_ASAP7)/rcx_patterns.rules
SLICE_RCX_SETTINGS = $(filter RCX_RULES=%,$(SLICE_FINAL_SETTINGS))

# Global route
# The layer RC is fitted to the extraction of slice-route-13 per length of global route, where the
# platform's values read 1.18 times too little wire capacitance. The coalescer's registers keep 20 ps
# more setup margin, because its wires stayed 23 ps slower than estimated even with the fitted RC,
# and the slew margin covers the 16% by which the routed slews of wide nets came out above their
# estimates (slice-rc-1).
SLICE_GRT_SETTINGS = \
  LAYER_ADJUSTMENTS="M2 0.25 M3 0.2 M4 0.1 M5 0.05" \
  GRT_ITERATIONS=10 \
  LAYER_RC="M2 0.0367 0.1745 M3 0.0373 0.1856 M4 0.0222 0.2111 M5 0.0187 0.2074" \
  BLOCK_SETUP_MARGIN="u_coalescer 20" \
  CLOCK_UNCERTAINTY="30 8" \
  SLEW_MARGIN=10

# Detailed route; the ECO's router takes the same bound
# The detailed router stops after 21 rounds, and the ECO stage routes the nets at its last markers
# again. Left unbounded, it spent over an hour in its late rounds on three markers, up to 22 minutes a
# round. A trial can set another bound on the command line (make ROUTE_END_ITERATION=3).
ROUTE_END_ITERATION ?= 20
SLICE_DRT_SETTINGS = ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)

# ECO
# Repaired nets come out slower once routed than the repair's estimate, so the ECO keeps 15 ps of
# setup margin, and 15% of slew margin because two nets of slice-route-16 came out 8% over the limit
# once extracted.
# The ECO keeps every clock gate at the tree's master, and puts the SRAM clock buffers under the nearest
# power strap for the static drop.
SLICE_ECO_SETTINGS = ECO_SETUP_MARGIN=15 ECO_SLEW_MARGIN=15 ECO_CLOCK_GATE_MASTER=ICGx8DC_ASAP7_75t_$(firstword $(SLICE_VTS)) \
  ECO_STRAP_CELLS=clkbuf_sram_*

# Every stage is given the settings up to placement, and the stages from the clock tree on also those
# after it. Each stage's stamp holds only the groups that its scripts read.
SLICE_SETTINGS = \
  $(SLICE_LOAD_SETTINGS) \
  $(call slice_corner_settings,SS FF TT) \
  $(SLICE_FLOORPLAN_SETTINGS) \
  $(SLICE_LAYER_SETTINGS) \
  $(SLICE_GPLACE_SETTINGS) \
  $(SLICE_STITCH_SETTINGS) \
  $(SLICE_PLACE_SETTINGS) \
  REPORT_DIR=$(SLICE_BUILD)/reports
SLICE_ROUTE_SETTINGS = $(SLICE_CTS_SETTINGS) $(SLICE_REPAIR_SETTINGS) $(SLICE_FINAL_SETTINGS)

# One OpenROAD stage: $(1) name, $(2) script, $(3) inputs and outputs
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(@D)$(dry_mark)
	@echo "slice $(1)"
	@$(SLICE_SETTINGS) $(3) /usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(SLICE_BUILD)/logs/$(1).time \
	  openroad -no_init -threads $(THREADS) -exit $(2) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	  || { grep -v 'STA-1111\|STA-1212' $(SLICE_BUILD)/logs/$(1).log | tail -20; exit 1; }
	@! grep -q '^Error' $(SLICE_BUILD)/logs/$(1).log
	@cat $(SLICE_BUILD)/logs/$(1).time
endef

# Synthesis
# make -n runs the ORFS make of the recipe as well, so the log folder is made in a dry run too
$(SLICE_STAMPS)/synth: $(SLICE_RTL_FILES) $(SLICE_SDC) flow/slice/config.mk flow/slice/canonicalize.tcl \
  $(SLICE_ASAP7)/lef/fakeram_256x64.lef $(SLICE_NLDM)/fakeram_256x64.lib stamp-always
	$(call stamp,$(SLICE_SYNTH_SETTINGS) FLOW_HOME=$(FLOW_HOME))

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/synth
	@test -d "$(FLOW_HOME)" || { echo "FLOW_HOME does not name the ORFS flow folder"; exit 1; }$(dry_mark)
	+@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_ORFS) clean_synth > /dev/null
	/usr/bin/time -f 'synth: %e s elapsed, %M kB peak' -o $(SLICE_BUILD)/logs/1_synth.time \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE_ORFS) \
	  $(SLICE_SYNTH_SETTINGS) synth > $(SLICE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_ORFS_REPORTS)/synth_stat.txt $(SLICE_BUILD)/reports/synth_stat.txt
	@tail -n 40 $(SLICE_BUILD)/reports/synth_stat.txt | grep ' cells$$' | tail -n 1
	@cat $(SLICE_BUILD)/logs/1_synth.time

# Floorplan and power grid
$(SLICE_STAMPS)/floorplan: $(SLICE_BUILD)/1_synth.v flow/slice/floorplan.tcl $(SLICE_LOAD) $(SLICE_LEFS) \
  $(SLICE_ASAP7)/openRoad/make_tracks.tcl stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_FLOORPLAN_SETTINGS))

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_STAMPS)/floorplan
	$(call slice_stage,2_1_floorplan,flow/slice/floorplan.tcl,INPUT_NETLIST=$(SLICE_BUILD)/1_synth.v OUTPUT_DB=$@)

$(SLICE_STAMPS)/pdn: $(SLICE_BUILD)/2_1_floorplan.odb flow/slice/pdn.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS))

$(SLICE_BUILD)/2_2_pdn.odb: $(SLICE_STAMPS)/pdn
	$(call slice_stage,2_2_pdn,flow/slice/pdn.tcl,INPUT_DB=$(SLICE_BUILD)/2_1_floorplan.odb OUTPUT_DB=$@)

# Outline and pins for the top level, before the slice is placed
$(SLICE_STAMPS)/abstract_floorplan: $(SLICE_BUILD)/2_2_pdn.odb flow/common/abstract.tcl $(call slice_load,SS) stamp-always
	$(call stamp,CORNERS=SS $(filter DESIGN=%,$(SLICE_FLOORPLAN_SETTINGS)) $(SLICE_LOAD_SETTINGS) $(call slice_corner_settings,SS))

$(SLICE_BUILD)/abstract/l2p_slice_floorplan.lef: $(SLICE_STAMPS)/abstract_floorplan
	$(call slice_stage,abstract_floorplan,flow/common/abstract.tcl,CORNERS=SS INPUT_DB=$(SLICE_BUILD)/2_2_pdn.odb ABSTRACT_LEF=$@)

# Scan swap and placement
$(SLICE_STAMPS)/scan: $(SLICE_BUILD)/2_2_pdn.odb flow/common/scan_swap.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS))

$(SLICE_BUILD)/2_3_scan.odb: $(SLICE_STAMPS)/scan
	$(call slice_stage,2_3_scan,flow/common/scan_swap.tcl,INPUT_DB=$(SLICE_BUILD)/2_2_pdn.odb OUTPUT_DB=$@)

$(SLICE_STAMPS)/gplace: $(SLICE_BUILD)/2_3_scan.odb flow/common/global_place.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_GPLACE_SETTINGS) $(SLICE_BLOCKAGE_SETTINGS))

$(SLICE_BUILD)/3_1_gplace.odb: $(SLICE_STAMPS)/gplace
	$(call slice_stage,3_1_gplace,flow/common/global_place.tcl,$(SLICE_BLOCKAGE_SETTINGS) INPUT_DB=$(SLICE_BUILD)/2_3_scan.odb OUTPUT_DB=$@)

$(SLICE_STAMPS)/stitch: $(SLICE_BUILD)/3_1_gplace.odb flow/common/scan_stitch.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_STITCH_SETTINGS))

$(SLICE_BUILD)/3_2_stitch.odb: $(SLICE_STAMPS)/stitch
	$(call slice_stage,3_2_stitch,flow/common/scan_stitch.tcl,INPUT_DB=$(SLICE_BUILD)/3_1_gplace.odb OUTPUT_DB=$@)

$(SLICE_STAMPS)/place: $(SLICE_BUILD)/3_2_stitch.odb flow/common/detail_place.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_PLACE_SETTINGS) $(SLICE_PADDING_SETTINGS))

$(SLICE_BUILD)/3_place.odb: $(SLICE_STAMPS)/place
	$(call slice_stage,3_3_place,flow/common/detail_place.tcl,$(SLICE_PADDING_SETTINGS) INPUT_DB=$(SLICE_BUILD)/3_2_stitch.odb OUTPUT_DB=$@)
	@cat $(SLICE_BUILD)/reports/place_summary.txt

# Clock tree, routing and fill
$(SLICE_STAMPS)/cts: $(SLICE_BUILD)/3_place.odb flow/common/cts.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_CTS_SETTINGS) $(SLICE_REPAIR_SETTINGS))

$(SLICE_BUILD)/4_cts.odb: $(SLICE_STAMPS)/cts
	$(call slice_stage,4_cts,flow/common/cts.tcl,$(SLICE_ROUTE_SETTINGS) INPUT_DB=$(SLICE_BUILD)/3_place.odb OUTPUT_DB=$@)
	@cat $(SLICE_BUILD)/reports/cts_summary.txt

$(SLICE_STAMPS)/grt: $(SLICE_BUILD)/4_cts.odb flow/common/global_route.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_REPAIR_SETTINGS) $(SLICE_GRT_SETTINGS))

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_STAMPS)/grt
	$(call slice_stage,5_1_grt,flow/common/global_route.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_GRT_SETTINGS) INPUT_DB=$(SLICE_BUILD)/4_cts.odb OUTPUT_DB=$@)
	@cat $(SLICE_BUILD)/reports/grt_summary.txt

$(SLICE_STAMPS)/route: $(SLICE_BUILD)/5_1_grt.odb flow/common/detail_route.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_DRT_SETTINGS))

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_STAMPS)/route
	$(call slice_stage,5_2_route,flow/common/detail_route.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_GRT_SETTINGS) $(SLICE_DRT_SETTINGS) INPUT_DB=$(SLICE_BUILD)/5_1_grt.odb OUTPUT_DB=$@)

# Repair of the last setup, hold and slew misses on the routed wires, then the router on the nets that
# changed and on the nets at the detailed router's last markers
$(SLICE_STAMPS)/eco: $(SLICE_BUILD)/5_2_route.odb flow/common/extract.tcl flow/common/eco.tcl $(SLICE_LOAD) \
  $(SLICE_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_MARGIN_SETTINGS) \
	  $(SLICE_RCX_SETTINGS) $(SLICE_DRT_SETTINGS) $(SLICE_ECO_SETTINGS),$(SLICE_BUILD)/reports/route_drc.rpt)

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_STAMPS)/eco
	$(call slice_stage,5_3_extract,flow/common/extract.tcl,$(SLICE_ROUTE_SETTINGS) INPUT_DB=$(SLICE_BUILD)/5_2_route.odb OUTPUT_SPEF=$(SLICE_BUILD)/5_2_route.spef)
	$(call slice_stage,5_3_eco,flow/common/eco.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_GRT_SETTINGS) $(SLICE_DRT_SETTINGS) $(SLICE_ECO_SETTINGS) INPUT_DB=$(SLICE_BUILD)/5_2_route.odb \
	  INPUT_SPEF=$(SLICE_BUILD)/5_2_route.spef ECO_MARKERS=$(SLICE_BUILD)/reports/route_drc.rpt OUTPUT_DB=$@)
	cp $(SLICE_BUILD)/reports/eco_route_drc.rpt $(SLICE_BUILD)/reports/eco1_route_drc.rpt
	@cat $(SLICE_BUILD)/reports/eco_summary.txt

# A second round on the first one's database, with the nets at its router's last markers routed again.
# On slice-route-17 the first round's router held 346 markers on nets beside the macro pins for 14
# rounds, as the top's first round had done in top-route-10.
$(SLICE_STAMPS)/eco2: $(SLICE_BUILD)/5_3_eco.odb flow/common/extract.tcl flow/common/eco.tcl $(SLICE_LOAD) \
  $(SLICE_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_MARGIN_SETTINGS) \
	  $(SLICE_RCX_SETTINGS) $(SLICE_DRT_SETTINGS) $(SLICE_ECO_SETTINGS),$(SLICE_BUILD)/reports/eco1_route_drc.rpt)

$(SLICE_BUILD)/5_3_eco2.odb: $(SLICE_STAMPS)/eco2
	$(call slice_stage,5_3_extract2,flow/common/extract.tcl,$(SLICE_ROUTE_SETTINGS) INPUT_DB=$(SLICE_BUILD)/5_3_eco.odb OUTPUT_SPEF=$(SLICE_BUILD)/5_3_eco.spef)
	$(call slice_stage,5_3_eco2,flow/common/eco.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_GRT_SETTINGS) $(SLICE_DRT_SETTINGS) $(SLICE_ECO_SETTINGS) INPUT_DB=$(SLICE_BUILD)/5_3_eco.odb \
	  INPUT_SPEF=$(SLICE_BUILD)/5_3_eco.spef ECO_MARKERS=$(SLICE_BUILD)/reports/eco1_route_drc.rpt OUTPUT_DB=$@)
	@cat $(SLICE_BUILD)/reports/eco_summary.txt

# Router vias beside a cell's own V1 cuts, at the rule deck's corner spacing of V1.S.2 (um)
SLICE_CUT_SETTINGS = CUT_CORNER_SPACING=0.023

$(SLICE_STAMPS)/cuts: $(SLICE_BUILD)/5_3_eco2.odb flow/common/cut_spacing.tcl $(SLICE_LOAD) stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_LAYER_SETTINGS) $(SLICE_DRT_SETTINGS) $(SLICE_CUT_SETTINGS))

$(SLICE_BUILD)/5_3_cuts.odb: $(SLICE_STAMPS)/cuts
	$(call slice_stage,5_3_cuts,flow/common/cut_spacing.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_GRT_SETTINGS) $(SLICE_DRT_SETTINGS) $(SLICE_CUT_SETTINGS) \
	  INPUT_DB=$(SLICE_BUILD)/5_3_eco2.odb OUTPUT_DB=$@)
	@cat $(SLICE_BUILD)/reports/cut_spacing_summary.txt

# The final stage reads the ECO's database. With the coalescer's spot at the lower density, the ECO's
# router went from 1,390 markers to 0 in six rounds (slice-route-15), where it had not converged on
# slice-route-13 and -14. A trial can skip the stage on the command line (make SLICE_ECO=0).
SLICE_ECO ?= 1
slice_final_input = $(SLICE_BUILD)/$(if $(filter 1,$(SLICE_ECO)),5_3_cuts,5_2_route).odb

$(SLICE_STAMPS)/final: $(slice_final_input) flow/common/final.tcl $(SLICE_LOAD) $(SLICE_ASAP7)/rcx_patterns.rules stamp-always
	$(call stamp,$(SLICE_LOAD_SETTINGS) $(SLICE_CORNER_SETTINGS) $(SLICE_FINAL_SETTINGS))

$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/final
	$(call slice_stage,6_final,flow/common/final.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_GRT_SETTINGS) $(SLICE_DRT_SETTINGS) INPUT_DB=$(slice_final_input) OUTPUT_DB=$@)
	@cat $(SLICE_BUILD)/reports/final_summary.txt

# GDS with the cell layouts merged in; the map macros are abstracts with no layout in the kit
SLICE_LAYOUTS = $(foreach vt,$(SLICE_VTS),$(SLICE_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_SCRIPTS = flow/common/stream.sh $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py \
  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(SLICE_STAMPS)/gds: $(STREAM_SCRIPTS) $(SLICE_LEFS) $(SLICE_LAYOUTS) stamp-always | $(SLICE_BUILD)/6_final.odb
	$(call stamp,l2p_slice fakeram_256x64,$(SLICE_BUILD)/6_final.def)

$(SLICE_BUILD)/6_final.gds: $(SLICE_STAMPS)/gds
	flow/common/stream.sh $(SLICE_BUILD)/6_final.def $@ l2p_slice \
	  "$(SLICE_LEFS)" \
	  "$(SLICE_LAYOUTS)" \
	  'fakeram_256x64' > $(SLICE_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/6_gds.log; exit 1; }$(dry_mark)

# Abstract, one session a corner: of the routed slice (the default) for the top's ECO rounds, final stage
# and sign-off, of the placed slice (SLICE_ABSTRACT_STAGE=place) for the top's early checks in CI, or of
# the slice with its clock tree (SLICE_ABSTRACT_STAGE=cts). The top's layout stages up to detailed route
# read the clock-tree views from a folder of their own (abstract_cts), so that the top is laid out while
# the slice routes. All of them have the same outline, pins and obstructions.
SLICE_ABSTRACT_STAGE ?= final
slice_abstract_db = $(SLICE_BUILD)/$(if $(filter place,$(1)),3_place,$(if $(filter cts,$(1)),4_cts,6_final)).odb
# Every view carries the cell libraries' slew limit of 320 ps at its pins. In the flat timing of
# top-route-8 with slice-route-14, 228 slice input buffers saw more than that (up to 831 ps at SS), which
# the top's repair and sign-off had not seen at the model's pins. The slow view takes its setup values at
# an input transition of 150 ps, because the first cell inside ran 55 ps slower than the model said on a
# 233 ps input (flat timing of the same pair). The fast view keeps the ideal input, which is the harder
# case for hold.
slice_abstract_settings = ABSTRACT_MAX_TRANSITION=320 $(if $(filter place,$(1)),,CLOCK_TREE_BUILT=1) \
  $(if $(filter final,$(1)),RCX_RULES=$(SLICE_ASAP7)/rcx_patterns.rules) \
  $(if $(filter place,$(1)),,CLOCK_RC_LAYER=M5)
# The routed slice's views are timed again with the derates, which write_timing_model sets aside
# (22 ps of the fill response input's setup in top-route-10), as tables over the data transitions that
# the top gives the pins, with the clock edge inside at the end of its range that favours neither check.
# Against flat timing of top-route-10 this took the largest optimism at a slice pin from +62.7 ps to
# -0.3 ps at SS setup and from +18.1 to -0.5 ps at FF hold. A view takes 15 minutes so, and the views of
# the earlier stages keep one transition.
# The clock's lowest transition is 0 ps at every corner: the top's branch buffers give the slice pins
# about 20 ps, and with 100 ps at SS the views read every input 9.5 to 11.7 ps better than flat
# timing of top-route-11 did.
SLICE_VIEW_GRID = ABSTRACT_INPUT_TRANSITION="20 50 100 160 240 320"
slice_view_settings = $(if $(filter final,$(2)),$(SLICE_VIEW_GRID) \
  ABSTRACT_CLOCK_TRANSITION="0 320",$(if $(filter SS,$(1)),ABSTRACT_INPUT_TRANSITION=150))
slice_abstract_inputs = $(call slice_abstract_db,$(2)) flow/common/abstract.tcl flow/common/abstract_retime.tcl \
  $(call slice_load,$(1)) $(if $(filter final,$(2)),$(SLICE_ASAP7)/rcx_patterns.rules)
slice_abstract_stamp = $(call stamp,CORNERS=$(1) $(filter DESIGN=%,$(SLICE_FLOORPLAN_SETTINGS)) $(SLICE_LOAD_SETTINGS) \
  $(call slice_corner_settings,$(1)) $(2))

# The LEF and the three Liberty views of one stage in one folder: $(1) folder name, $(2) stage
define slice_views
$(SLICE_STAMPS)/$(1)_lef: $(call slice_abstract_inputs,SS,$(2)) stamp-always
	$$(call slice_abstract_stamp,SS)

$(SLICE_BUILD)/$(1)/l2p_slice.lef: $(SLICE_STAMPS)/$(1)_lef
	$$(call slice_stage,$(1)_lef,flow/common/abstract.tcl,CORNERS=SS INPUT_DB=$(call slice_abstract_db,$(2)) ABSTRACT_LEF=$$@)

$(SLICE_STAMPS)/$(1)_ss: $(call slice_abstract_inputs,SS,$(2)) stamp-always
	$$(call slice_abstract_stamp,SS,$(call slice_abstract_settings,$(2)) $(call slice_view_settings,SS,$(2)))

$(SLICE_BUILD)/$(1)/l2p_slice_ss.lib: $(SLICE_STAMPS)/$(1)_ss
	$$(call slice_stage,$(1)_ss,flow/common/abstract.tcl,CORNERS=SS INPUT_DB=$(call slice_abstract_db,$(2)) $(call slice_abstract_settings,$(2)) $(call slice_view_settings,SS,$(2)) ABSTRACT_LIB=$$@)

$(SLICE_STAMPS)/$(1)_ff: $(call slice_abstract_inputs,FF,$(2)) stamp-always
	$$(call slice_abstract_stamp,FF,$(call slice_abstract_settings,$(2)) $(call slice_view_settings,FF,$(2)))

$(SLICE_BUILD)/$(1)/l2p_slice_ff.lib: $(SLICE_STAMPS)/$(1)_ff
	$$(call slice_stage,$(1)_ff,flow/common/abstract.tcl,CORNERS=FF INPUT_DB=$(call slice_abstract_db,$(2)) $(call slice_abstract_settings,$(2)) $(call slice_view_settings,FF,$(2)) ABSTRACT_LIB=$$@)

$(SLICE_STAMPS)/$(1)_tt: $(call slice_abstract_inputs,TT,$(2)) stamp-always
	$$(call slice_abstract_stamp,TT,$(call slice_abstract_settings,$(2)) $(call slice_view_settings,TT,$(2)))

$(SLICE_BUILD)/$(1)/l2p_slice_tt.lib: $(SLICE_STAMPS)/$(1)_tt
	$$(call slice_stage,$(1)_tt,flow/common/abstract.tcl,CORNERS=TT INPUT_DB=$(call slice_abstract_db,$(2)) $(call slice_abstract_settings,$(2)) $(call slice_view_settings,TT,$(2)) ABSTRACT_LIB=$$@)
endef

$(eval $(call slice_views,abstract,$(SLICE_ABSTRACT_STAGE)))
$(eval $(call slice_views,abstract_cts,cts))

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_2_pdn.odb $(SLICE_BUILD)/abstract/l2p_slice_floorplan.lef
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-grt: $(SLICE_BUILD)/5_1_grt.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-eco: $(SLICE_BUILD)/5_3_cuts.odb
slice-final: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds
slice-abstract: $(addprefix $(SLICE_BUILD)/abstract/,l2p_slice.lef l2p_slice_ss.lib l2p_slice_ff.lib l2p_slice_tt.lib)
slice-abstract-cts: $(addprefix $(SLICE_BUILD)/abstract_cts/,l2p_slice.lef l2p_slice_ss.lib l2p_slice_ff.lib l2p_slice_tt.lib)

# Floorplan and scan targets on the placed slice
SLICE_CHECK_DB ?= $(SLICE_BUILD)/3_place.odb
slice-check: $(SLICE_CHECK_DB)
	@$(SLICE_SETTINGS) PLACED_DB=$(SLICE_CHECK_DB) \
	  openroad -no_init -exit scripts/check_slice_floorplan.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-abstract slice-abstract-cts \
  slice-check

# Any OpenROAD script on a slice database with the stage settings, for reports: make slice-tcl SCRIPT=... DB=...
slice-tcl:
	@$(SLICE_SETTINGS) $(SLICE_ROUTE_SETTINGS) INPUT_DB=$(DB) openroad -no_init -threads $(THREADS) -exit $(SCRIPT)

.PHONY: slice-tcl
