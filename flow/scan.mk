# ------------------------------------------------------------------------------
# scan.mk : scan flush and four-state simulations
# ------------------------------------------------------------------------------

# These targets read netlists and chain reports that the flow stages wrote,
# and never build them, so a missing file fails the run instead of starting a
# stage. A target ending in -broken runs a check on a damaged input and passes
# only when that check fails with exit status 1 (status 2 means it could not
# run).

FEED_BUILD ?= build/arb_feed
TOP_BUILD  ?= build/arb_top
SCAN_BUILD ?= build/scan

SCAN_FEED_STITCHED ?= $(FEED_BUILD)/netlist/arb_feed_scan.v
SCAN_FEED_NETLIST  ?= $(FEED_BUILD)/final/arb_feed.v
SCAN_FEED_REPORT   ?= $(FEED_BUILD)/reports/scan_chains.rpt
SCAN_TOP_NETLIST   ?= $(TOP_BUILD)/final/arb_top.v
SCAN_TOP_REPORT    ?= $(TOP_BUILD)/reports/scan_chains.rpt
SCAN_SEED          ?= 1

SCAN_FLUSH = bash scripts/scan_flush.sh --seed $(SCAN_SEED)
XPROP_SIM  = bash scripts/xprop_sim.sh

.PHONY: scan-flush-feed-stitched scan-flush-feed scan-flush-top scan-flush-broken \
        scan-cells-broken xprop-rtl xprop-feed-netlist xprop-netlist xprop-broken \
        ports-rtl ports-netlist ports-float-broken scan-checks

# ==============================================================================
# Scan flush
# ==============================================================================

scan-flush-feed-stitched:
	$(SCAN_FLUSH) --top arb_feed --report $(SCAN_FEED_REPORT) \
	  --out $(SCAN_BUILD)/flush_feed_stitched $(SCAN_FEED_STITCHED)

scan-flush-feed:
	$(SCAN_FLUSH) --top arb_feed --report $(SCAN_FEED_REPORT) \
	  --out $(SCAN_BUILD)/flush_feed $(SCAN_FEED_NETLIST)

# The top's chains 0 to 7 run on through chain k of each of the four
# partitions, so the partition's report counts four times.
scan-flush-top:
	$(SCAN_FLUSH) --top arb_top --report $(SCAN_TOP_REPORT) --report $(SCAN_FEED_REPORT):4 \
	  --out $(SCAN_BUILD)/flush_top $(SCAN_TOP_NETLIST) $(SCAN_FEED_NETLIST)

scan-flush-broken:
	$(SCAN_FLUSH) --top arb_feed --report $(SCAN_FEED_REPORT) --break 3 \
	  --out $(SCAN_BUILD)/flush_broken $(SCAN_FEED_STITCHED); \
	  test $$? -eq 1

scan-cells-broken:
	$(SCAN_FLUSH) --top arb_feed --report $(SCAN_FEED_REPORT) --break-cells \
	  --out $(SCAN_BUILD)/cells_broken $(SCAN_FEED_STITCHED); \
	  test $$? -eq 1

# ==============================================================================
# Four-state reset
# ==============================================================================

xprop-rtl:
	$(XPROP_SIM) --rtl --out $(SCAN_BUILD)/xprop_rtl

xprop-feed-netlist:
	$(XPROP_SIM) --feed-netlist $(SCAN_FEED_NETLIST) --out $(SCAN_BUILD)/xprop_feed_netlist

xprop-netlist:
	$(XPROP_SIM) --netlist $(SCAN_TOP_NETLIST) $(SCAN_FEED_NETLIST) --out $(SCAN_BUILD)/xprop_netlist

# Neither reset asserted, so every register stays unknown
xprop-broken:
	$(XPROP_SIM) --rtl --reset none --out $(SCAN_BUILD)/xprop_broken; \
	  test $$? -eq 1

# ==============================================================================
# Driven outputs
# ==============================================================================

# No output bit of the top floats; on the RTL the scan outputs read low too.
ports-rtl:
	$(XPROP_SIM) --rtl --bench ports --out $(SCAN_BUILD)/ports_rtl

ports-netlist:
	$(XPROP_SIM) --netlist $(SCAN_TOP_NETLIST) $(SCAN_FEED_NETLIST) --bench ports \
	  --out $(SCAN_BUILD)/ports_netlist

# The RTL with the top's scan outputs left undriven: a four-state run reads
# them as z, where a two-state bench reads 0 as the RTL gives. The damaged
# copy is made here; a missing line means the target no longer damages
# anything, and stops it with status 2.
SCAN_OUT_LINE := assign scan_out[7:0] = chain[4];

ports-float-broken:
	mkdir -p $(SCAN_BUILD)/ports_float_broken_rtl
	grep -qxF '  $(SCAN_OUT_LINE)' rtl/top/arb_top.sv || { echo "ports-float-broken: line not found"; exit 2; }
	grep -vxF '  $(SCAN_OUT_LINE)' rtl/top/arb_top.sv > $(SCAN_BUILD)/ports_float_broken_rtl/arb_top.sv
	$(XPROP_SIM) --rtl --bench ports --swap rtl/top/arb_top.sv $(SCAN_BUILD)/ports_float_broken_rtl/arb_top.sv \
	  --out $(SCAN_BUILD)/ports_float_broken; \
	  test $$? -eq 1

# ==============================================================================
# All of them
# ==============================================================================

scan-checks: scan-flush-feed scan-flush-top scan-flush-broken scan-cells-broken \
             xprop-rtl xprop-netlist xprop-broken ports-rtl ports-netlist ports-float-broken
