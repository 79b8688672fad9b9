# Mehsana-L2P build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build

export THREADS

help:
	@echo "make test      checks run in CI (bench, constraints, slice through placement)"
	@echo "make model     Murphi models of the ordering rules (outside CI)"

include flow/slice/rules.mk
include flow/top/rules.mk
include model/model.mk

# Function checks at both levels, mutants included now that the bench passes
signoff-function:
	signoff run signoff/l2p_slice.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/l2p_slice.function
	signoff run signoff/mehsana_l2p.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/mehsana_l2p.function

# Constraints and taps before routing: the placed slice, and the top's netlist against the slice abstract
signoff-early: slice-place slice-abstract top-synth
	signoff run signoff/l2p_slice.toml --early $(BUILD)/slice/3_place.odb --out $(BUILD)/signoff/l2p_slice.early
	signoff run signoff/mehsana_l2p.toml --early $(BUILD)/top/synth.v --out $(BUILD)/signoff/mehsana_l2p.early

reset-xcheck:
	scripts/xcheck_reset.sh

test: signoff-function reset-xcheck slice-check signoff-early

.PHONY: help signoff-function signoff-early reset-xcheck test
