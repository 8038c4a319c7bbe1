# ORFS settings for rmsc, used through synthesis only

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(ROOT)/design.json

export PLATFORM = asap7
export DESIGN_NAME = rmsc
export DESIGN_NICKNAME = rmsc

# Sources
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d["files"]))' $(DESIGN_JSON) $(dir $(DESIGN_JSON)))
export SDC_FILE = $(ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_MEMORY_MAX_BITS = 65536
