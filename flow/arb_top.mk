# ------------------------------------------------------------------------------
# arb_top.mk : top-level flow stages
# ------------------------------------------------------------------------------

TOP_BUILD   ?= build/arb_top
FEED_RTL    ?= $(sort $(wildcard rtl/feed/*.sv))
TOP_THREADS := 4

# Detailed routing alone takes more threads.
TOP_ROUTE_THREADS := 12

# Partition views
# With real, the layout stages read the partition's own abstract and Liberty
# and build them first. With none, no partition view is built or read, which
# serves synthesis and the early checks on its netlist. The floorplan cannot
# place a partition without its abstract, so it stops there.
# With given, the layout stages read the views in FEED_VIEWS as they stand
# and never build the partition, which is how the routed hand-off views are
# taken.
TOP_FEED_VIEWS ?= real
ifeq ($(TOP_FEED_VIEWS),real)
FEED_VIEWS := $(FEED_BUILD)/views
else ifeq ($(TOP_FEED_VIEWS),given)
FEED_VIEWS ?= $(FEED_BUILD)/views
else ifeq ($(TOP_FEED_VIEWS),none)
FEED_VIEWS :=
else
$(error TOP_FEED_VIEWS is real, given or none, not '$(TOP_FEED_VIEWS)')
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
    TOP_PLACE_DONT_USE='$(TOP_PLACE_DONT_USE)' \
    TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
    TOP_FLOW_DIR=$(abspath flow/arb_top)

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

TOP_SCAN_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/arb_top/setup.tcl \
                  flow/arb_top/scan_replace.tcl

TOP_PDN_INPUTS = $(TOP_BUILD)/2_1_scan.odb flow/arb_top/setup.tcl flow/arb_top/pdn.tcl \
                 $(FEED_VIEWS)/arb_feed.lef

TOP_PLACE_INPUTS = $(TOP_BUILD)/2_2_pdn.odb flow/arb_top/setup.tcl flow/arb_top/place.tcl \
                   flow/arb_top/scan_stitch.tcl constraints/arb_top.sdc \
                   $(FEED_VIEWS)/arb_feed_slow.lib

# From the clock tree on, both corners are timed.
TOP_TIMING_INPUTS = flow/arb_top/setup.tcl flow/arb_top/clock_figures.tcl constraints/arb_top.sdc \
                    $(FEED_VIEWS)/arb_feed_slow.lib $(FEED_VIEWS)/arb_feed_fast.lib

TOP_CTS_INPUTS   = $(TOP_BUILD)/3_place.odb flow/arb_top/cts.tcl $(TOP_TIMING_INPUTS)
TOP_GRT_INPUTS   = $(TOP_BUILD)/4_cts.odb flow/arb_top/global_route.tcl $(TOP_TIMING_INPUTS)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/5_1_grt.odb flow/arb_top/detail_route.tcl flow/arb_top/setup.tcl
TOP_ECO_INPUTS   = $(TOP_BUILD)/5_2_route.odb flow/arb_top/eco.tcl constraints/arb_top_shift.sdc \
                   $(TOP_TIMING_INPUTS)
TOP_FIX_INPUTS   = $(TOP_BUILD)/5_3_eco.odb flow/arb_top/route_fix.tcl flow/arb_top/route_fixes.tsv \
                   flow/arb_top/setup.tcl
TOP_FINAL_INPUTS = $(TOP_BUILD)/5_4_fix.odb flow/arb_top/final.tcl flow/arb_top/final_shift.tcl \
                   constraints/arb_top_shift.sdc $(TOP_TIMING_INPUTS)

# The GDS merges the kit's cells and the partition's routed layout. The
# fakeram macros have no layout in the kit and stay empty cells.
TOP_GDS_FILES  = $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                 $(wildcard $(ASAP7_DIR)/gds/fakeram*.gds)
TOP_GDS_INPUTS = $(TOP_BUILD)/final/arb_top.def flow/arb_top/gds_merge.py \
                 $(FEED_VIEWS)/arb_feed.gds $(FEED_VIEWS)/arb_feed.lef

$(TOP_BUILD)/stamps/synth.sha: $(TOP_SYNTH_INPUTS) top-stamps
	$(top_stamp)

# Synthesis reads no partition view, so only the layout stages name them. The
# setting is private, because synthesis, a prerequisite of the floorplan,
# would otherwise take it too and rerun whenever the views' folder changed.
TOP_LAYOUT_STAMPS = floorplan scan pdn place cts grt route eco fix final gds
$(foreach stage,$(TOP_LAYOUT_STAMPS),$(TOP_BUILD)/stamps/$(stage).sha): \
    private TOP_STAMP_VIEWS = views $(abspath $(FEED_VIEWS))

ifeq ($(TOP_FEED_VIEWS),real)
$(FEED_VIEWS)/arb_feed.lef $(FEED_VIEWS)/arb_feed_slow.lib $(FEED_VIEWS)/arb_feed_fast.lib: feed-views ;
endif

# The partition's GDS comes with its routed hand-off views, and no stage here
# builds it.
$(FEED_VIEWS)/arb_feed.gds:
	@echo "arb_top: $@ is missing. The top GDS merges the partition's routed layout," >&2
	@echo "arb_top: which is written beside its routed LEF and Liberty views." >&2
	@exit 1

$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_FLOORPLAN_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/scan.sha: $(TOP_SCAN_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/pdn.sha: $(TOP_PDN_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/place.sha: $(TOP_PLACE_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/cts.sha: $(TOP_CTS_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/grt.sha: $(TOP_GRT_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/route.sha: $(TOP_ROUTE_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/eco.sha: $(TOP_ECO_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/fix.sha: $(TOP_FIX_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/final.sha: $(TOP_FINAL_INPUTS) top-stamps
	$(top_stamp)

$(TOP_BUILD)/stamps/gds.sha: $(TOP_GDS_INPUTS) $(TOP_GDS_FILES) top-stamps
	$(top_stamp)

# ==============================================================================
# Stages
# ==============================================================================

TOP_LAYOUT_TARGETS = top-floorplan top-scan top-pdn top-place top-cts top-grt top-route \
                     top-eco top-fix top-final top-gds

.PHONY: top-synth top-picture top-final-picture $(TOP_LAYOUT_TARGETS)
top-synth:     $(TOP_BUILD)/synth/arb_top.v
ifneq ($(TOP_FEED_VIEWS),none)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan:      $(TOP_BUILD)/2_1_scan.odb
top-pdn:       $(TOP_BUILD)/2_2_pdn.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-grt:       $(TOP_BUILD)/5_1_grt.odb
top-route:     $(TOP_BUILD)/5_2_route.odb
top-eco:       $(TOP_BUILD)/5_3_eco.odb
top-fix:       $(TOP_BUILD)/5_4_fix.odb
top-final:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_BUILD)/6_final.gds
else
$(TOP_LAYOUT_TARGETS):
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

# Scan flops and clock gates' test enables
$(TOP_BUILD)/2_1_scan.odb: $(TOP_BUILD)/stamps/scan.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/scan_replace.tcl) RUN_LOG_NAME_STEM=2_1_scan \
	    TOP_FLOORPLAN=$(abspath $(TOP_BUILD)/2_floorplan.odb) TOP_ODB=$(abspath $@)

# Power grid, M1 to M9
$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/stamps/pdn.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/pdn.tcl) RUN_LOG_NAME_STEM=2_2_pdn \
	    TOP_SCAN=$(abspath $(TOP_BUILD)/2_1_scan.odb) TOP_ODB=$(abspath $@)

# Global placement around the partitions, scan chains, repair, legalization
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/place.tcl) RUN_LOG_NAME_STEM=3_place \
	    TOP_PDN=$(abspath $(TOP_BUILD)/2_2_pdn.odb) TOP_ODB=$(abspath $@)

# Clock trunk and tree, then repair at both corners
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/cts.tcl) RUN_LOG_NAME_STEM=4_cts \
	    TOP_PLACE=$(abspath $(TOP_BUILD)/3_place.odb) TOP_ODB=$(abspath $@)

# Global routing and repair on its parasitics
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt \
	    TOP_CTS=$(abspath $(TOP_BUILD)/4_cts.odb) TOP_ODB=$(abspath $@)

# Detailed routing
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/stamps/route.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/detail_route.tcl) RUN_LOG_NAME_STEM=5_2_route \
	    TOP_GRT=$(abspath $(TOP_BUILD)/5_1_grt.odb) TOP_ODB=$(abspath $@)

# Repair on the extracted routed top, one corner a session: setup at the
# slow corner, hold at the fast one and then at the slow one, hold in scan
# shift at the slow one, slew and load at the slow one and then at the fast
# one, then the top routed again. A second round repairs hold and slew on
# that routed top.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/stamps/eco.sha
	for phase in setup:slow hold:fast slowhold:slow shifthold:slow electrical:slow \
	             fastelectrical:fast route: hold2:fast slowhold2:slow shifthold2:slow \
	             electrical2:slow fastelectrical2:fast route2:; do \
	  TOP_ECO_PHASE=$${phase%:*} TOP_CORNER=$${phase#*:} \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_$${phase%:*} \
	    TOP_ROUTE=$(abspath $(TOP_BUILD)/5_2_route.odb) TOP_ODB=$(abspath $@) || exit 1; \
	done

# The nets that sign-off's routing check found, routed again alone
$(TOP_BUILD)/5_4_fix.odb: $(TOP_BUILD)/stamps/fix.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/route_fix.tcl) RUN_LOG_NAME_STEM=5_4_fix \
	    TOP_ECO=$(abspath $(TOP_BUILD)/5_3_eco.odb) TOP_FIX_LIST=$(abspath flow/arb_top/route_fixes.tsv) \
	    TOP_ODB=$(abspath $@)

# Fill, final database, DEF, netlist and parasitics, then the shift mode's
# timing in a session of its own
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/final.tcl) RUN_LOG_NAME_STEM=6_final \
	    TOP_ROUTE=$(abspath $(TOP_BUILD)/5_4_fix.odb) TOP_ODB=$(abspath $@)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/arb_top/final_shift.tcl) RUN_LOG_NAME_STEM=6_final_shift \
	    TOP_ODB=$(abspath $@) || { rm -f $@; exit 1; }

$(TOP_BUILD)/final/arb_top.def: $(TOP_BUILD)/6_final.odb ;

# GDS by KLayout. The technology file's LEF paths count from the DEF's
# folder, so it is written for that folder; from elsewhere the vias would be
# lost with only a warning.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/final/arb_top.lyt \
	    --lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_PICTURE_LEFS) \
	    --reference-dir $(abspath $(TOP_BUILD)/final)
	sed -i 's|<read-all-layers>true</read-all-layers>|&<joined-paths>true</joined-paths>|' \
	    $(TOP_BUILD)/final/arb_top.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=arb_top \
	    -rd in_def=$(abspath $(TOP_BUILD)/final/arb_top.def) \
	    -rd in_files="$(abspath $(TOP_GDS_FILES))" \
	    -rd block_file=$(abspath $(FEED_VIEWS)/arb_feed.gds) \
	    -rd tech_file=$(abspath $(TOP_BUILD)/final/arb_top.lyt) \
	    -rd out_file=$(abspath $@).new \
	    -r flow/arb_top/gds_merge.py 2>&1 | tee $(TOP_BUILD)/reports/gds_merge.log
	mv $@.new $@

# ==============================================================================
# Pictures
# ==============================================================================

# Layout pictures of the placed and the final top, with the partition drawn
# from its abstract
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

top-final-picture: top-final
	$(LAYOUT_PICTURE) $(addprefix --lef ,$(TOP_PICTURE_LEFS)) \
	  $(TOP_BUILD)/final/arb_top.def $(TOP_BUILD)/reports/final.png
