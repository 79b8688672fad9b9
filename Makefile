# Mehsana-L2P build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build

export THREADS

# Stage stamps
# A stage's stamp holds the checksums of its input files and the settings that its scripts read. It is
# written again only when they change, so a stage whose inputs were rebuilt with the same content does
# not run again. $(1) is the settings, and $(2) the inputs that an earlier stage writes beside its database.
define stamp
	+@mkdir -p $(@D)$(if $(DRY_RUN), $(DRY_MARKS))
	+@sha256sum $(filter-out stamp-always,$^) $(2) > $@.next$(if $(DRY_RUN), 2> /dev/null || true)
	+@echo '$(subst ','\'',$(strip $(1)))' >> $@.next
	+$(if $(DRY_RUN),@$(call dry_inputs_kept,$(2)) || rm -f $@)
	+@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

stamp-always:

# A dry run (make -n) works on a copy of the stamps in $(BUILD)/dry, where every stage that would run
# leaves a mark for the stamps after it. It lists the stages that a real run would start and leaves the
# build as it is.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
DRY_FOLDER := $(BUILD)/dry
DRY_MARKS := $(DRY_FOLDER)/marks
ifneq ($(DRY_RUN),)
DRY_COPY := $(shell if [ $(MAKELEVEL) -eq 0 ]; then rm -rf $(DRY_FOLDER); fi; \
  for level in slice top; do \
    if [ -d $(BUILD)/$$level/stamps ] && [ ! -d $(DRY_FOLDER)/$$level ]; then \
      mkdir -p $(DRY_FOLDER) && cp -a $(BUILD)/$$level/stamps $(DRY_FOLDER)/$$level; \
    fi; \
  done)
endif
stamp_folder = $(if $(DRY_RUN),$(DRY_FOLDER)/$(1),$(BUILD)/$(1)/stamps)
dry_mark = $(if $(DRY_RUN),$(file >$(DRY_MARKS)/$(subst /,_,$@)))
dry_inputs_kept = $(foreach input,$(filter $(BUILD)/%,$^ $| $(1)),[ -e $(input) ] && [ ! -e $(DRY_MARKS)/$(subst /,_,$(input)) ] && ) true

help:
	@echo "make test      checks run in CI (bench, constraints, slice through placement)"
	@echo "make model     Murphi models of the ordering rules (outside CI)"
	@echo "make signoff   both levels to GDS, the sign-off command and the own checks (hours, outside CI)"
	@echo "make views     hand-off views of both levels from the signed-off layouts, into build/views"

include flow/slice/rules.mk
include flow/top/rules.mk
include model/model.mk
include tb/bench.mk
include flow/views.mk

# Function checks at both levels, side by side: bench, coverage and mutants. Coverage joined CI at RTL
# freeze. FUNCTION_JOBS is each level's share of the cores.
FUNCTION_JOBS ?= 6
signoff-function: signoff-function-slice signoff-function-top

signoff-function-slice:
	signoff run signoff/l2p_slice.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/l2p_slice.function

signoff-function-top:
	signoff run signoff/mehsana_l2p.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/mehsana_l2p.function

coverage:
	signoff run signoff/l2p_slice.toml --only lock,design,bench,coverage -j 8 --out $(BUILD)/signoff/l2p_slice.coverage
	signoff run signoff/mehsana_l2p.toml --only lock,design,bench,coverage -j 8 --out $(BUILD)/signoff/mehsana_l2p.coverage

# Constraints and taps before routing: the placed slice, and the top's netlist against the placed slice's
# abstract
signoff-early:
	$(MAKE) slice-place slice-abstract top-synth SLICE_ABSTRACT_STAGE=place TOP_LAYOUT_VIEWS=$(BUILD)/slice/abstract
	signoff run signoff/l2p_slice.toml --early $(BUILD)/slice/3_place.odb --out $(BUILD)/signoff/l2p_slice.early
	signoff run signoff/mehsana_l2p.toml --early $(BUILD)/top/synth.v --out $(BUILD)/signoff/mehsana_l2p.early

reset-xcheck:
	scripts/xcheck_reset.sh

# Both levels from RTL to GDS, every sign-off check, then the project's own checks. It takes hours, so it
# runs outside CI. The top is laid out to detailed route over the slice's clock-tree views while the slice
# routes, and its ECO rounds and final stage read the routed slice's views. Every stage runs at a fixed
# thread count, whatever THREADS says, because the detailed router gives another layout at another count.
# These are the counts that built slice-route-20 and top-route-13, whose margins at the top are small
# (static drop 1.49% against 1.5%), so another layout need not pass. The slice's sign-off runs beside the
# top's ECO rounds, and must stand under build/signoff/l2p_slice, where the top's levels check reads it.
signoff:
	$(MAKE) slice-cts THREADS=8
	$(MAKE) -j 4 slice-abstract-cts THREADS=4
	$(MAKE) -j 2 signoff-slice-layout signoff-top-route
	$(MAKE) -j 2 signoff-slice signoff-top-layout
	signoff run signoff/mehsana_l2p.toml -j 10 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mehsana_l2p
	$(MAKE) -k own-checks

signoff-slice-layout:
	$(MAKE) $(BUILD)/slice/5_3_eco2.odb THREADS=8
	$(MAKE) slice-final THREADS=4
	$(MAKE) -j 4 slice-abstract THREADS=3

# The slice's clock-tree views are taken as they are, so that this make leaves the slice's files to the
# one beside it
signoff-top-route:
	$(MAKE) top-route THREADS=7 $(addprefix -o $(BUILD)/slice/abstract_cts/,l2p_slice.lef l2p_slice_ss.lib l2p_slice_ff.lib)

signoff-top-layout:
	$(MAKE) $(BUILD)/top/5_3_eco2.odb THREADS=8
	$(MAKE) top-eco THREADS=4
	$(MAKE) top-final THREADS=8
	$(MAKE) picture

# make signoff SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv
signoff-slice:
	signoff run signoff/l2p_slice.toml -j 5 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/l2p_slice

# Targets that the sign-off command does not measure, on the signed-off layouts and their parasitics.
# Each is a target of its own, so that `make -k own-checks` reports every one.
SIGNED_SLICE := $(BUILD)/signoff/l2p_slice
SIGNED_TOP := $(BUILD)/signoff/mehsana_l2p

own-checks: check-scan-slice check-scan-top check-flat-timing check-view-flat check-clock-tree check-vt check-ir check-slice-final \
  check-top-final

check-scan-slice:
	scripts/scan_shift.sh slice $(SIGNED_SLICE)/layout/final.v
check-scan-top:
	scripts/scan_shift.sh top $(SIGNED_TOP)/layout/final.v $(SIGNED_SLICE)/layout/final.v
check-flat-timing:
	sta -no_init -exit scripts/flat_timing.tcl
# Slice views against flat timing at every slice pin: the views may be no more optimistic
check-view-flat:
	sta -no_init -exit scripts/view_flat_compare.tcl
check-clock-tree:
	sta -no_init -exit scripts/clock_tree.tcl
check-vt:
	openroad -no_init -exit scripts/vt_share.tcl
check-ir:
	python3 scripts/ir_rails.py
check-slice-final:
	$(MAKE) slice-check SLICE_CHECK_DB=$(BUILD)/slice/6_final.odb
check-top-final:
	$(MAKE) top-check TOP_CHECK_DB=$(BUILD)/top/6_final.odb

.PHONY: own-checks check-scan-slice check-scan-top check-flat-timing check-view-flat check-clock-tree check-vt check-ir \
  check-slice-final check-top-final

# CI runs this with make -j, so the two levels' function checks, the reset check and the layout checks
# run side by side
test: signoff-function reset-xcheck layout-checks

layout-checks:
	$(MAKE) signoff-early
	$(MAKE) slice-check

.PHONY: help signoff-function signoff-function-slice signoff-function-top layout-checks coverage signoff-early reset-xcheck test signoff \
  signoff-slice-layout signoff-top-route signoff-top-layout signoff-slice own-checks stamp-always
