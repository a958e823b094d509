# ------------------------------------------------------------------------------
# config.mk : ORFS synthesis settings of arb_feed
# ------------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME        = arb_feed
export PLATFORM           = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/feed/*.sv)) \
                            $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
                            $(PROJECT_ROOT)/rtl/common/sram_256x128.sv \
                            $(PROJECT_ROOT)/rtl/common/sram_256x64.sv \
                            $(PROJECT_ROOT)/rtl/common/sync_cell.sv
export SDC_FILE           = $(PROJECT_ROOT)/constraints/arb_feed.sdc

# Libraries
# The first threshold gives the flops, tie cells and clock buffers.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it here. The synthesis script adds clock gates ahead of flop
# mapping.
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/arb_feed/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
