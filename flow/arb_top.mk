# ------------------------------------------------------------------------------
# arb_top.mk : top-level flow stages
# ------------------------------------------------------------------------------

TOP_BUILD   ?= build/arb_top
FEED_RTL    ?= $(sort $(wildcard rtl/feed/*.sv))
TOP_THREADS := 4

# Partition views
# With real, the layout stages read the partition's own abstract and Liberty
# and build them first. With none, no partition view is built or read, which
# serves synthesis and the early checks on its netlist. The floorplan cannot
# place a partition without its abstract, so it stops there.
TOP_FEED_VIEWS ?= real
ifeq ($(TOP_FEED_VIEWS),real)
FEED_VIEWS := $(FEED_BUILD)/views
else ifeq ($(TOP_FEED_VIEWS),none)
FEED_VIEWS :=
else
$(error TOP_FEED_VIEWS is real or none, not '$(TOP_FEED_VIEWS)')
endif

# Synthesis keeps flops off DFFHQx4, which has no scan twin, and leaves scan
# flops and clock gates to their own steps. Placement may size both.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

TOP_SETTINGS = threads $(TOP_THREADS) synth $(TOP_SYNTH_DONT_USE) place $(TOP_PLACE_DONT_USE) \
               rtl $(abspath $(FEED_RTL)) $(shell openroad -version) $(shell yosys -V)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath flow/arb_top/config.mk) \
    WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
    FEED_VIEWS=$(abspath $(FEED_VIEWS)) \
    FEED_RTL='$(abspath $(FEED_RTL))' \
    NUM_CORES=$(TOP_THREADS) \
    DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' \
    TOP_PLACE_DONT_USE='$(TOP_PLACE_DONT_USE)'

TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/arb_top/base

# ==============================================================================
# Hash stamps
# ==============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on an edit and not on a touched file or a fresh checkout.
define top_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out top-stamps,$^) > $@.new
	@echo '$(TOP_SETTINGS) $(TOP_STAMP_VIEWS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-stamps
top-stamps:

TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) $(FEED_RTL) \
                   flow/arb_top/config.mk flow/arb_top/synth.tcl

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/arb_top.v flow/arb_top/floorplan.tcl \
                       constraints/arb_top.sdc $(FEED_VIEWS)/arb_feed.lef \
                       $(FEED_VIEWS)/arb_feed_slow.lib

TOP_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/arb_top/place.tcl \
                   constraints/arb_top.sdc $(FEED_VIEWS)/arb_feed_slow.lib

$(TOP_BUILD)/stamps/synth.sha: $(TOP_SYNTH_INPUTS) top-stamps
	$(top_stamp)

# Synthesis reads no partition view, so only the layout stages name them.
$(TOP_BUILD)/stamps/floorplan.sha $(TOP_BUILD)/stamps/place.sha: TOP_STAMP_VIEWS = views $(abspath $(FEED_VIEWS))

ifeq ($(TOP_FEED_VIEWS),real)
$(FEED_VIEWS)/arb_feed.lef $(FEED_VIEWS)/arb_feed_slow.lib $(FEED_VIEWS)/arb_feed_fast.lib: feed-views ;
endif

$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_FLOORPLAN_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/place.sha: $(TOP_PLACE_INPUTS) top-stamps
	$(top_stamp)

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: top-synth top-floorplan top-place top-picture
top-synth:     $(TOP_BUILD)/synth/arb_top.v
ifeq ($(TOP_FEED_VIEWS),real)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place:     $(TOP_BUILD)/3_place.odb
else
top-floorplan top-place:
	@echo "arb_top: $@ places the partitions by their abstract, and TOP_FEED_VIEWS is none" >&2
	@exit 1
endif

# Synthesis, with the partition as a black box
$(TOP_BUILD)/synth/arb_top.v: $(TOP_BUILD)/stamps/synth.sha
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/arb_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

# Floorplan: die, partitions, SRAMs, pins, taps
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/floorplan.tcl) RUN_LOG_NAME_STEM=2_floorplan \
	    TOP_NETLIST=$(abspath $(TOP_BUILD)/synth/arb_top.v) TOP_ODB=$(abspath $@)

# Global placement around the partitions
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/place.tcl) RUN_LOG_NAME_STEM=3_place \
	    TOP_FLOORPLAN=$(abspath $(TOP_BUILD)/2_floorplan.odb) TOP_ODB=$(abspath $@)

# Layout picture of the placed top, with the partition drawn from its abstract
TOP_PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                   $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
                   $(FEED_VIEWS)/arb_feed.lef

top-picture: top-place
	@mkdir -p $(TOP_BUILD)/reports
	printf 'read_db %s\nwrite_def %s\n' $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/placed.def | $(WRITE_DEF)
	$(LAYOUT_PICTURE) $(addprefix --lef ,$(TOP_PICTURE_LEFS)) \
	  $(TOP_BUILD)/reports/placed.def $(TOP_BUILD)/reports/placed.png
