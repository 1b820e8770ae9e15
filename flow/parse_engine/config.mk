PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = parse_engine
export DESIGN_NICKNAME = parse_engine
export DESIGN_JSON = $(PROJECT_DIR)/designs/parse_engine.json

# The macro models under rtl/macros are for simulation; synthesis takes the kit's Liberty views.
export VERILOG_FILES = $(shell python3 -c 'import glob, json, os, sys; print(" ".join(sorted(set(p for f in json.load(open(sys.argv[1]))["files"] for p in glob.glob(os.path.join("$(PROJECT_DIR)", f)) if "/rtl/macros/" not in p))))' $(DESIGN_JSON))
export SDC_FILE = $(PROJECT_DIR)/constraints/parse_engine/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# RVT comes first, so registers and clock buffers are RVT and LVT and SLVT serve repair.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_HDL_FRONTEND = slang
