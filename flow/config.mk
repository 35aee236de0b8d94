# Synthesis settings for dcc

# Locate the repository from this file
DCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dcc
export DESIGN_NICKNAME = dcc
export PLATFORM = asap7

# Read the package first, then every unit
export VERILOG_FILES ?= $(DCC_ROOT)/rtl/dcc_pkg.sv $(filter-out $(DCC_ROOT)/rtl/dcc_pkg.sv,$(sort $(wildcard $(DCC_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DCC_ROOT)/constraints/dcc_func_hi.sdc

# Map for the slow corner at the 850 MHz period (ps)
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Keep the stock adders out, and run ABC once, after flop mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# Keep equal registers apart, so that each pairs with its RTL register in sign-off
export SYNTH_CANONICALIZE_TCL = $(DCC_ROOT)/flow/synth_keep.tcl

# Two-clock register file from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
