# ORFS design configuration, used through synthesis only. Our own stages in
# this folder take the design from 1_synth.odb onwards.
FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = srsa
export DESIGN_NICKNAME = srsa
export WORK_HOME = $(ROOT_DIR)/build/flow

export VERILOG_FILES = $(sort $(wildcard $(ROOT_DIR)/rtl/*.v))
export SDC_FILE = $(FLOW_DIR)/srsa_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# SRAM views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis at the slow corner. LVT gives the flops and the clock buffers,
# SLVT is there for repair, and RVT holds the port driver and the ICG that
# the constraints and the RTL name.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The squarers and multipliers are hand-built Dadda trees. The stock adder
# map would turn their full adders into the kit's slow FAx1 cells, and the
# generic ABC pass would restructure them before mapping, so both are off.
# ABC_AREA selects the script that maps for delay with area recovery.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS must also name DFFHQx4, which has no scan twin, but the
# platform sets that variable after this file, so the Makefile passes it on
# make's command line.
