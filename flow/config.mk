export PLATFORM = asap7
export DESIGN_NAME = art_top
export DESIGN_NICKNAME = art_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources, in the order that design.json gives
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/art_top.func.sdc

# synthesis
# slang reads the package and the SystemVerilog types that the default frontend can't.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and abc inside synth give slow carry chains at this clock, so adders are
# left to the ABC script after mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# build folders
export WORK_HOME = $(PROJECT_ROOT)/build/art_top/orfs
