# ------------------------------------------------------------------------------
# arb_feed.mk : feed partition stages, synthesis to timing views
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs or the settings change, never
# for a date alone. Its stamp holds the hash of both and is written last, so a
# failed or stopped stage always runs again. Every stage after synthesis starts
# from the database that the stage before it saved.

FEED_BUILD          ?= build/arb_feed
FEED_FLOW           := flow/arb_feed
FEED_THREADS        := 4
FEED_ROUTE_THREADS  := 8
FEED_VT             := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(FEED_FLOW)/config.mk)
FEED_ORFS_RESULTS   := $(FEED_BUILD)/orfs/results/asap7/arb_feed/base
FEED_SOURCES         = $(sort $(wildcard rtl/feed/*.sv rtl/common/*.sv))

# Synthesis keeps flops off DFFHQx4, which has no scan twin, and leaves scan
# flops to the scan stage and clock gates to the clockgate pass. Placement may
# size both.
FEED_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FEED_PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

FEED_SETTINGS = threads $(FEED_THREADS) $(FEED_ROUTE_THREADS) vt $(FEED_VT) \
                synth $(FEED_SYNTH_DONT_USE) place $(FEED_PLACE_DONT_USE) \
                $(shell openroad -version) $(shell yosys -V)

FEED_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(FEED_FLOW)/config.mk) \
            WORK_HOME=$(abspath $(FEED_BUILD)/orfs) \
            NUM_CORES=$(FEED_THREADS) \
            DONT_USE_CELLS='$(FEED_SYNTH_DONT_USE)'

FEED_OPENROAD = ARB_FEED_BUILD=$(FEED_BUILD) \
                ARB_FEED_VT='$(FEED_VT)' \
                ARB_FEED_DONT_USE='$(FEED_PLACE_DONT_USE)' \
                openroad -exit -no_init -no_splash -threads $(FEED_THREADS)

# $(1) stage, $(2) its output, $(3) its inputs, $(4) its command
define feed_stage
	@mkdir -p $(FEED_BUILD)/logs $(FEED_BUILD)/reports
	@sums=$$(sha256sum $(3)) || exit 1; \
	hash=$$(printf '%s\n%s\n' "$$sums" '$(FEED_SETTINGS)' | sha256sum | cut -c1-64); \
	stamp=$(FEED_BUILD)/$(1).stamp; \
	if [ -f $(FEED_BUILD)/$(2) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "arb_feed $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "arb_feed $(1): running, log in $(FEED_BUILD)/logs/$(1).log"; \
	  ( $(4) ) > $(FEED_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(FEED_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$$hash" > $$stamp; \
	  echo "arb_feed $(1): done"; \
	fi
endef

.PHONY: feed-synth feed-floorplan feed-macro-place feed-pin-place feed-pdn \
        feed-tapcell feed-scan-replace feed-global-place feed-scan-stitch \
        feed-detail-place feed-cts feed-repair feed-global-route feed-detail-route feed-eco feed-route-fix \
        feed-final feed-gds feed-place-global feed-place feed-check feed-views feed-final-picture \
        feed-picture

# ==============================================================================
# Synthesis
# ==============================================================================

feed-synth:
	$(call feed_stage,synth,synth/arb_feed.v,\
	  $(FEED_SOURCES) $(FEED_FLOW)/config.mk $(FEED_FLOW)/synth.tcl,\
	  $(FEED_ORFS) clean_synth && \
	  $(FEED_ORFS) $(abspath $(FEED_ORFS_RESULTS))/1_2_yosys.v && \
	  mkdir -p $(FEED_BUILD)/synth && \
	  cp $(FEED_ORFS_RESULTS)/1_2_yosys.v $(FEED_BUILD)/synth/arb_feed.v && \
	  cp $(FEED_BUILD)/orfs/reports/asap7/arb_feed/base/synth_stat.txt $(FEED_BUILD)/reports/synth_stat.txt)

# ==============================================================================
# Floorplan
# ==============================================================================

feed-floorplan: feed-synth
	$(call feed_stage,floorplan,floorplan.odb,\
	  $(FEED_BUILD)/synth/arb_feed.v $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/floorplan.tcl scripts/utilization.tcl,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/floorplan.tcl)

feed-macro-place: feed-floorplan
	$(call feed_stage,macro_place,macro_place.odb,\
	  $(FEED_BUILD)/floorplan.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/macro_place.tcl flow/common/macro_line.tcl,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/macro_place.tcl)

feed-pin-place: feed-macro-place
	$(call feed_stage,pin_place,pin_place.odb,\
	  $(FEED_BUILD)/macro_place.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/pin_place.tcl $(FEED_FLOW)/pin_order.txt,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/pin_place.tcl)

feed-pdn: feed-pin-place
	$(call feed_stage,pdn,pdn.odb,\
	  $(FEED_BUILD)/pin_place.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/pdn.tcl,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/pdn.tcl)

feed-tapcell: feed-pdn
	$(call feed_stage,tapcell,tapcell.odb,\
	  $(FEED_BUILD)/pdn.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/tapcell.tcl,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/tapcell.tcl)

# ==============================================================================
# Scan and placement
# ==============================================================================

feed-scan-replace: feed-tapcell
	$(call feed_stage,scan_replace,scan_replace.odb,\
	  $(FEED_BUILD)/tapcell.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/scan_replace.tcl,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/scan_replace.tcl)

feed-global-place: feed-scan-replace
	$(call feed_stage,global_place,global_place.odb,\
	  $(FEED_BUILD)/scan_replace.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/global_place.tcl constraints/arb_feed.sdc,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/global_place.tcl)

feed-detail-place: feed-global-place
	$(call feed_stage,detail_place,detail_place.odb,\
	  $(FEED_BUILD)/global_place.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/detail_place.tcl constraints/arb_feed.sdc,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/detail_place.tcl)

# ==============================================================================
# Clock tree and routing
# ==============================================================================

FEED_ROUTE_OPENROAD = $(subst -threads $(FEED_THREADS),-threads $(FEED_ROUTE_THREADS),$(FEED_OPENROAD))

feed-cts: feed-detail-place
	$(call feed_stage,cts,cts.odb,\
	  $(FEED_BUILD)/detail_place.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/cts.tcl constraints/arb_feed.sdc,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/cts.tcl)

# Chains are stitched on the clock tree, so that they follow its leaves.
feed-scan-stitch: feed-cts
	$(call feed_stage,scan_stitch,scan_stitch.odb,\
	  $(FEED_BUILD)/cts.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/scan_stitch.tcl constraints/arb_feed.sdc,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/scan_stitch.tcl)

feed-repair: feed-scan-stitch
	$(call feed_stage,repair,repair.odb,\
	  $(FEED_BUILD)/scan_stitch.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/repair.tcl constraints/arb_feed.sdc,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/repair.tcl)

feed-global-route: feed-repair
	$(call feed_stage,global_route,global_route.odb,\
	  $(FEED_BUILD)/repair.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/global_route.tcl constraints/arb_feed.sdc,\
	  $(FEED_ROUTE_OPENROAD) $(FEED_FLOW)/global_route.tcl)

feed-detail-route: feed-global-route
	$(call feed_stage,detail_route,detail_route.odb,\
	  $(FEED_BUILD)/global_route.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/detail_route.tcl,\
	  $(FEED_ROUTE_OPENROAD) $(FEED_FLOW)/detail_route.tcl)

# Timing misses left after routing are repaired on the routed database, and
# the changed nets are routed again.
feed-eco: feed-detail-route
	$(call feed_stage,eco,eco.odb,\
	  $(FEED_BUILD)/detail_route.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/eco.tcl constraints/arb_feed.sdc,\
	  ARB_FEED_ECO_PHASE=plan $(FEED_ROUTE_OPENROAD) $(FEED_FLOW)/eco.tcl && \
	  ARB_FEED_ECO_PHASE=apply $(FEED_ROUTE_OPENROAD) $(FEED_FLOW)/eco.tcl)

# Nets on which sign-off found a rule violation that the router did not
# report are routed again alone.
feed-route-fix: feed-eco
	$(call feed_stage,route_fix,route_fix.odb,\
	  $(FEED_BUILD)/eco.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/route_fix.tcl $(FEED_FLOW)/route_fixes.tsv,\
	  $(FEED_ROUTE_OPENROAD) $(FEED_FLOW)/route_fix.tcl)

feed-final: feed-route-fix
	$(call feed_stage,final,6_final.odb,\
	  $(FEED_BUILD)/route_fix.odb $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/final.tcl \
	  constraints/arb_feed.sdc constraints/arb_feed_shift.sdc,\
	  $(FEED_OPENROAD) $(FEED_FLOW)/final.tcl)

# GDS from the final DEF, with the kit's cell layouts. The SRAM stand-ins have
# no layout, so their cells stay empty in the stream. The DEF reader joins each
# wire's segments into one path, because read apart, a segment shorter than
# half the wire width is drawn wrong and sign-off finds M2 wires missing.
FEED_GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(FEED_PICTURE_LEFS)
FEED_GDS_CELLS = $(foreach tag,$(patsubst %VT,%,$(FEED_VT)),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

feed-gds: feed-final
	$(call feed_stage,gds,6_final.gds,\
	  $(FEED_BUILD)/final/arb_feed.def $(FEED_GDS_CELLS),\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --output $(FEED_BUILD)/final/klayout.lyt \
	    --lef-files $(FEED_GDS_LEFS) \
	    --reference-dir $(FEED_BUILD)/final && \
	  sed -i 's|<read-all-layers>true</read-all-layers>|&<joined-paths>true</joined-paths>|' \
	    $(FEED_BUILD)/final/klayout.lyt && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=arb_feed \
	    -rd in_def=$(FEED_BUILD)/final/arb_feed.def \
	    -rd in_files="$(FEED_GDS_CELLS)" \
	    -rd seal_file="" \
	    -rd out_file=$(FEED_BUILD)/6_final.gds \
	    -rd tech_file=$(FEED_BUILD)/final/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

# ==============================================================================
# Views
# ==============================================================================

# The views are written from the latest partition database, and
# FEED_VIEW_SOURCE names its stage. Each Liberty corner gets an openroad
# session of its own. Parasitics come from the extracted SPEF of the final
# database, and from the placement before that. From the final database the
# hand-off set also holds the GDS, netlist, SPEF and budget SDC.
FEED_VIEW_SOURCE ?= final
ifeq ($(FEED_VIEW_SOURCE),final)
FEED_VIEW_TARGET  = feed-gds
FEED_VIEW_INPUTS  = $(FEED_BUILD)/6_final.odb $(FEED_BUILD)/6_final.gds \
                    $(FEED_BUILD)/final/arb_feed.spef $(FEED_BUILD)/final/arb_feed.v
FEED_VIEW_COPY    = cp $(FEED_BUILD)/6_final.gds $(FEED_BUILD)/views/arb_feed.gds && \
                    cp $(FEED_BUILD)/final/arb_feed.v $(FEED_BUILD)/views/arb_feed.v && \
                    cp $(FEED_BUILD)/final/arb_feed.spef $(FEED_BUILD)/views/arb_feed.spef && \
                    cp constraints/arb_feed.sdc $(FEED_BUILD)/views/arb_feed.sdc
else
FEED_VIEW_TARGET  = feed-$(subst _,-,$(FEED_VIEW_SOURCE))
FEED_VIEW_INPUTS  = $(FEED_BUILD)/$(FEED_VIEW_SOURCE).odb
FEED_VIEW_COPY    = true
endif
FEED_VIEW_INPUTS += $(FEED_FLOW)/setup.tcl $(FEED_FLOW)/views.tcl \
                    constraints/arb_feed.sdc constraints/arb_feed_views.sdc

feed-views: $(FEED_VIEW_TARGET)
	$(call feed_stage,views,views/arb_feed_fast.lib,$(FEED_VIEW_INPUTS),\
	  for view in lef slow fast typical; do \
	    ARB_FEED_VIEW=$$view ARB_FEED_VIEW_SOURCE=$(FEED_VIEW_SOURCE) \
	      $(FEED_OPENROAD) $(FEED_FLOW)/views.tcl || exit 1; \
	  done && $(FEED_VIEW_COPY))

# Short names used by CI and the top Makefile
feed-place-global: feed-global-place
feed-place: feed-detail-place

# Floorplan and scan targets on the placed database
feed-check: feed-detail-place
	CHECK_DB=$(FEED_BUILD)/detail_place.odb \
	  openroad -exit -no_init -no_splash -threads $(FEED_THREADS) scripts/check_floorplan.tcl

# ==============================================================================
# Layout picture
# ==============================================================================

# KLayout draws the placed database from a DEF and the LEF views, because
# OpenROAD's own image writer needs a display.
PYTHON_EXE     ?= python3
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
LAYOUT_PICTURE  = $(PYTHON_EXE) scripts/layout_picture.py \
                  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
                  --layers $(ASAP7_DIR)/KLayout/asap7.lyp \
                  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
WRITE_DEF       = openroad -exit -no_init -no_splash -threads 4

FEED_PICTURE_LEFS = $(foreach tag,$(patsubst %VT,%,$(FEED_VT)),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                    $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

feed-picture: feed-detail-place
	@mkdir -p $(FEED_BUILD)/reports
	printf 'read_db %s\nwrite_def %s\n' $(FEED_BUILD)/detail_place.odb $(FEED_BUILD)/reports/placed.def | $(WRITE_DEF)
	$(LAYOUT_PICTURE) $(addprefix --lef ,$(FEED_PICTURE_LEFS)) \
	  $(FEED_BUILD)/reports/placed.def $(FEED_BUILD)/reports/placed.png

feed-final-picture: feed-final
	$(LAYOUT_PICTURE) $(addprefix --lef ,$(FEED_PICTURE_LEFS)) \
	  $(FEED_BUILD)/final/arb_feed.def $(FEED_BUILD)/reports/final.png
