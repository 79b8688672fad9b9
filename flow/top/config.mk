# ORFS synthesis of the top level; the slices and the PLL stay black boxes
MEHSANA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = mehsana_l2p
export DESIGN_NICKNAME = mehsana_l2p
export PLATFORM = asap7

# Sources
SPINE_RTL ?= $(sort $(wildcard $(MEHSANA_ROOT)/rtl/spine/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(MEHSANA_ROOT)/rtl/common/l2p_pkg.sv \
                       $(filter-out %/l2p_pkg.sv %/map_sram.sv,$(wildcard $(MEHSANA_ROOT)/rtl/common/*.sv)) \
                       $(SPINE_RTL)
export SDC_FILE = $(MEHSANA_ROOT)/constraints/mehsana_l2p_func.sdc

# Hardened slice and PLL views
SLICE_ABSTRACT ?= $(MEHSANA_ROOT)/build/slice/abstract
SLICE_LEF ?= $(SLICE_ABSTRACT)/l2p_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_ABSTRACT)/l2p_slice_ss.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(MEHSANA_ROOT)/views/clk_pll.lef
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW) $(MEHSANA_ROOT)/views/clk_pll_ss.lib

# Large-block settings for asap7: slow corner, no adder map, LVT ahead of RVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
