# ------------------------------------------------------------------------------
# config.mk : ORFS configuration of the top level
# ------------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))../..)

export PLATFORM         = asap7
export DESIGN_NAME      = arb_top
export DESIGN_NICKNAME  = arb_top

# ==============================================================================
# Partition views
# ==============================================================================

# The feed partition is a hardened block here. Its LEF and Liberty come from
# the partition flow, and FEED_VIEWS is empty where the top runs without
# them. Its RTL is read whole, because the front end elaborates a black box's
# body.
export FEED_VIEWS      ?= $(PROJECT_DIR)/build/arb_feed/views
export FEED_RTL        ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/feed/*.sv))

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(FEED_RTL) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE         = $(PROJECT_DIR)/constraints/arb_top.sdc

export CORNER                 = WC
# LVT first gives the same flops and clock buffers as the partition. The
# top's own paths leave room, so SLVT is not offered.
export ASAP7_USE_VT           = LVT RVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = arb_feed
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/arb_top/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map builds ripple chains of half adders, which put the
# 32-bit counters at 2.8 ns. Adders use the Kogge-Stone map instead.
export ADDER_MAP_FILE         =

# Macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                          $(if $(FEED_VIEWS),$(FEED_VIEWS)/arb_feed.lef)
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The partition's Liberty stays out of synthesis, where its RTL ports and
# parameters define the black box, and is read by the layout stages.
export FEED_LIB_SLOW    = $(FEED_VIEWS)/arb_feed_slow.lib
export FEED_LIB_FAST    = $(FEED_VIEWS)/arb_feed_fast.lib
