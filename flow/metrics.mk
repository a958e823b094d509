# ------------------------------------------------------------------------------
# metrics.mk : own checks of targets that signoff does not measure
# ------------------------------------------------------------------------------

METRICS_BUILD   ?= build/metrics
METRICS_THREADS ?= 3
METRICS_TIMEOUT ?= 3600
METRICS_POWER_TIMEOUT ?= 10800
METRICS_CHECK    = scripts/metrics/run_check.sh
METRICS_SUMMARY  = scripts/metrics/summary.sh

# Final outputs of both levels, and the sign-off runs of each
METRICS_FEED_NETLIST ?= build/arb_feed/final/arb_feed.v
METRICS_FEED_SPEF    ?= build/arb_feed/final/arb_feed.spef
METRICS_FEED_DB      ?= build/arb_feed/6_final.odb
METRICS_TOP_NETLIST  ?= build/arb_top/final/arb_top.v
METRICS_TOP_SPEF     ?= build/arb_top/final/arb_top.spef
METRICS_FEED_RUN     ?= build/signoff/arb_feed
METRICS_TOP_RUN      ?= build/signoff/arb_top
METRICS_BENCH_RUN    ?= $(METRICS_TOP_RUN)

METRICS_STA = sta -no_init -no_splash -exit -threads $(METRICS_THREADS)
METRICS_ENV = METRICS_TOP_NETLIST=$(METRICS_TOP_NETLIST) METRICS_FEED_NETLIST=$(METRICS_FEED_NETLIST) \
              METRICS_THREADS=$(METRICS_THREADS)

METRICS_CHECKS = metrics-flat-timing metrics-clock-tree metrics-clock-gating metrics-vt \
                 metrics-idle-power metrics-ir metrics-utilization metrics-latency
METRICS_SKIP  ?=
METRICS_RUN    = $(filter-out $(METRICS_SKIP),$(METRICS_CHECKS))

.PHONY: metrics metrics-selftest metrics-selftest-files metrics-selftest-design $(METRICS_CHECKS)

# ==============================================================================
# All checks
# ==============================================================================

# Every check runs after a miss. Each writes its status beside its logs, and
# the worst is returned. The rows that signoff/pending would need are
# collected in pending.txt. METRICS_SKIP leaves out checks that have just run
# on the same databases (make signoff runs idle power beside the top's
# sign-off run), whose statuses the summary still judges.
metrics:
	@mkdir -p $(METRICS_BUILD)
	@for check in $(METRICS_RUN); do \
	  rm -f $(METRICS_BUILD)/$$check.*status $(METRICS_BUILD)/$$check.*pending; \
	done
	@for check in $(METRICS_RUN); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; \
	done; \
	$(METRICS_SUMMARY) $(METRICS_BUILD) $(METRICS_CHECKS)

# ==============================================================================
# Flat timing and clock tree
# ==============================================================================

# Setup and hold are judged in every session: SS and FF, each in both modes.
METRICS_SESSIONS = func_SS func_FF shift_SS shift_FF

metrics-flat-timing:
	@rm -f $(METRICS_BUILD)/flat/clock_arrivals_*.tsv $(METRICS_BUILD)/metrics-flat-timing.*
	@worst=0; \
	for session in $(METRICS_SESSIONS); do \
	  $(METRICS_ENV) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_OUT=$(METRICS_BUILD)/flat \
	  FLAT_TOP_SPEF=$(METRICS_TOP_SPEF) FLAT_FEED_SPEF=$(METRICS_FEED_SPEF) \
	  $(METRICS_CHECK) own_flat_timing $(METRICS_BUILD)/metrics-flat-timing.$$session.log $(METRICS_TIMEOUT) \
	    $(METRICS_STA) scripts/metrics/flat_timing.tcl; \
	  status=$$?; [ $$status -le $$worst ] || worst=$$status; \
	done; \
	exit $$worst

# Functional mode only, because shift runs the same tree at a tenth of the rate
metrics-clock-tree:
	@$(METRICS_CHECK) own_clock_tree $(METRICS_BUILD)/metrics-clock-tree.log 600 \
	  python3 scripts/metrics/clock_tree.py \
	  $(METRICS_BUILD)/flat/clock_arrivals_func_SS.tsv $(METRICS_BUILD)/flat/clock_arrivals_func_FF.tsv

# ==============================================================================
# Netlist counts
# ==============================================================================

metrics-clock-gating:
	@$(METRICS_ENV) $(METRICS_CHECK) own_clock_gating $(METRICS_BUILD)/metrics-clock-gating.log $(METRICS_TIMEOUT) \
	  $(METRICS_STA) scripts/metrics/clock_gating.tcl

metrics-vt:
	@$(METRICS_ENV) $(METRICS_CHECK) own_vt_share $(METRICS_BUILD)/metrics-vt.log $(METRICS_TIMEOUT) \
	  $(METRICS_STA) scripts/metrics/vt_share.tcl

# ==============================================================================
# Power and IR drop
# ==============================================================================

metrics-idle-power:
	@$(METRICS_ENV) $(METRICS_CHECK) own_idle_power $(METRICS_BUILD)/metrics-idle-power.log $(METRICS_POWER_TIMEOUT) \
	  python3 scripts/metrics/idle_power.py --top-report $(METRICS_BENCH_RUN)/report.json \
	  --top-netlist $(METRICS_TOP_NETLIST) --feed-netlist $(METRICS_FEED_NETLIST) \
	  --top-spef $(METRICS_TOP_SPEF) --feed-spef $(METRICS_FEED_SPEF) --out $(METRICS_BUILD)/power

metrics-ir:
	@$(METRICS_CHECK) own_ir_drop $(METRICS_BUILD)/metrics-ir.log 600 \
	  python3 scripts/metrics/ir_drop.py \
	  --top-report $(METRICS_TOP_RUN)/report.json --feed-report $(METRICS_FEED_RUN)/report.json

# ==============================================================================
# Partition utilization and latency
# ==============================================================================

metrics-utilization:
	@METRICS_FEED_DB=$(METRICS_FEED_DB) METRICS_FEED_REPORT=$(wildcard $(METRICS_FEED_RUN)/report.json) \
	  $(METRICS_CHECK) own_utilization $(METRICS_BUILD)/metrics-utilization.log 600 \
	  openroad -exit -no_init -no_splash -threads 1 scripts/metrics/feed_utilization.tcl

metrics-latency:
	@$(METRICS_CHECK) own_latency $(METRICS_BUILD)/metrics-latency.log 600 \
	  python3 scripts/metrics/latency.py $(METRICS_BENCH_RUN)/bench/run.test=workload.log

# ==============================================================================
# Self-test
# ==============================================================================

# Every check is run on prepared inputs and must end in the status that its
# case expects, with the expected line in its log. The cases made of small
# files need no database, and the design cases need the final netlists and
# the partition database. Each group keeps its results in a file of its own,
# and results.txt joins them.
METRICS_SELFTEST    ?= build/metrics_dev/selftest
METRICS_SELFTEST_DB ?= $(METRICS_FEED_DB)

# $(1) case, $(2) check target, $(3) expected status, $(4) extended regular
# expression for a line of the log (no comma, may be empty), $(5) settings
define metrics_expect
	@mkdir -p $(METRICS_SELFTEST)/$(1)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) \
	  METRICS_BUILD=$(METRICS_SELFTEST)/$(1) $(5) > $(METRICS_SELFTEST)/$(1).out 2>&1 || true
	@status=$$(cat $(METRICS_SELFTEST)/$(1)/$(2).*status 2>/dev/null | sort -n | tail -n 1); \
	if [ "$$status" != "$(3)" ]; then \
	  verdict="NOT AS EXPECTED"; \
	elif [ -n '$(4)' ] && ! cat $(METRICS_SELFTEST)/$(1)/$(2)*.log 2>/dev/null | grep -Eq '$(4)'; then \
	  verdict="NOT AS EXPECTED, no line matches '$(4)'"; \
	else \
	  verdict="as expected"; \
	fi; \
	printf '%-20s %-22s status %-4s expected %s, %s\n' $(1) $(2) "$${status:-none}" $(3) "$$verdict" \
	  | tee -a $(METRICS_SELFTEST)/$@.txt
endef

# $(1) case, $(2) awk program that edits both corners of the base arrival table
define metrics_arrivals
	@mkdir -p $(METRICS_SELFTEST)/$(1)/flat
	@for corner in SS FF; do \
	  awk -F'\t' -v OFS='\t' '$(2)' $(METRICS_SELFTEST)/arrival_base/clock_arrivals_func_$$corner.tsv \
	    > $(METRICS_SELFTEST)/$(1)/flat/clock_arrivals_func_$$corner.tsv; \
	done
endef

# Base arrival table of the clock-tree cases, which passes: pin, kind, cell,
# clock, then early and late arrival in ps at SS and at FF. The divider flop
# stands about 430 ps ahead of the clk sinks, as in the routed top.
METRICS_SELFTEST_SINKS = \
  u_clock_reset.u_divider.phase_reg/CLK,generator,DFFHQNx2_ASAP7_75t_R,clk,104.5,115.5,57.0,63.0 \
  u_line_station_a0.valid_reg/CLK,register,DFFHQNx1_ASAP7_75t_R,clk,513.0,567.0,285.0,315.0 \
  u_gap_log.u_ram.u_macro/clk,sram,fakeram7_256x32,clk,522.5,577.5,289.8,320.2 \
  u_feed0/u_arbiter.expected_reg/CLK,register,DFFHQNx2_ASAP7_75t_R,clk,508.3,561.8,281.2,310.8 \
  u_feed0/g_buffer_0.u_bank_0.u_ram/clk,sram,fakeram_256x128,clk,527.3,582.8,292.6,323.4 \
  u_feed1/g_line_0.u_parser.state_reg/CLK,register,DFFHQNx1_ASAP7_75t_R,clk,505.4,558.6,280.3,309.7 \
  u_feed2/u_egress.header_reg/CLK,register,DFFHQNx1_ASAP7_75t_R,clk,516.8,571.2,287.4,317.6 \
  u_feed3/u_gate_control.open_reg/CLK,register,DFFHQNx1_ASAP7_75t_R,clk,511.1,564.9,283.1,312.9 \
  u_feed3/g_queue_1.u_queue.u_ram/clk,sram,fakeram_256x64,clk,520.6,575.4,288.8,319.2 \
  u_axil_slave.rdata_reg/CLK,register,DFFHQNx1_ASAP7_75t_R,axil_clk,551.0,609.0,304.0,336.0 \
  u_axil_slave.state_reg/CLK,register,DFFHQNx1_ASAP7_75t_R,axil_clk,560.5,619.5,309.7,342.3

METRICS_SELFTEST_FAMILIES = AO INVBUF OA SEQ SIMPLE
METRICS_SELFTEST_FLAVOURS = RVT LVT SLVT

# $(1) kit folder, $(2) corner, $(3) stated voltage, $(4) stated temperature
define metrics_liberty_heads
	@mkdir -p $(1)/platforms/asap7/lib/NLDM
	@for family in $(METRICS_SELFTEST_FAMILIES); do for flavour in $(METRICS_SELFTEST_FLAVOURS); do \
	  printf 'library (asap7sc7p5t_%s_%s_%s) {\n  nom_voltage : %s;\n  nom_temperature : %s;\n}\n' \
	    $$family $$flavour $(2) $(3) $(4) > $(1)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${family}_$${flavour}_$(2)_nldm_000000.lib; \
	done; done
endef

metrics-selftest:
	@rm -rf $(METRICS_SELFTEST)
	@mkdir -p $(METRICS_SELFTEST)
	@status=0; \
	for group in files design; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metrics-selftest-$$group || status=1; \
	done; \
	cat $(METRICS_SELFTEST)/metrics-selftest-*.txt > $(METRICS_SELFTEST)/results.txt 2>/dev/null; \
	[ $$status -eq 0 ] || { echo "metrics-selftest: a case ended otherwise than expected or could not run"; exit 1; }
	@echo "metrics-selftest: every case ended as expected, results in $(METRICS_SELFTEST)/results.txt"

# ==============================================================================
# Self-test cases made of small files
# ==============================================================================

metrics-selftest-files:
	@mkdir -p $(METRICS_SELFTEST)
	@rm -f $(METRICS_SELFTEST)/$@.txt

	@# Clock arrivals of every level, which pass
	@mkdir -p $(METRICS_SELFTEST)/arrival_base
	@set -f; for row in $(METRICS_SELFTEST_SINKS); do echo $$row; done \
	  | awk -F, -v OFS='\t' -v base=$(METRICS_SELFTEST)/arrival_base/clock_arrivals_func_ \
	    'NR == 1 { print "pin", "kind", "cell", "clock", "early_ps", "late_ps" > base "SS.tsv"; \
	               print "pin", "kind", "cell", "clock", "early_ps", "late_ps" > base "FF.tsv" } \
	     { print $$1, $$2, $$3, $$4, $$5, $$6 > base "SS.tsv"; print $$1, $$2, $$3, $$4, $$7, $$8 > base "FF.tsv" }'
	$(call metrics_arrivals,clock_tree_pass,{ print })
	$(call metrics_expect,clock_tree_pass,metrics-clock-tree,0,^PASS +clk insertion func_SS,)

	@# axil_clk flops 250 ps apart
	$(call metrics_arrivals,skew_over,$$1 == "u_axil_slave.state_reg/CLK" { $$5 += 250; $$6 += 250 } { print })
	$(call metrics_expect,skew_over,metrics-clock-tree,1,^MISS +axil_clk skew func_SS,)

	@# Divider flop listed as a clk register as well
	$(call metrics_arrivals,divider_as_sink,{ print } $$2 == "generator" { $$2 = "register"; print })
	$(call metrics_expect,divider_as_sink,metrics-clock-tree,1,^MISS +clk skew func_SS .* from u_clock_reset.u_divider.phase_reg/CLK,)

	@# One partition SRAM clock pin 150 ps late
	$(call metrics_arrivals,sink_delayed,$$1 == "u_feed3/g_queue_1.u_queue.u_ram/clk" { $$5 += 150; $$6 += 150 } { print })
	$(call metrics_expect,sink_delayed,metrics-clock-tree,1,^MISS +clk skew func_SS .* to u_feed3/g_queue_1.u_queue.u_ram/clk,)

	@# Divider flop written as a plain register, then an arrival that is no number
	$(call metrics_arrivals,no_generator,$$2 == "generator" { $$2 = "register" } { print })
	$(call metrics_expect,no_generator,metrics-clock-tree,2,0 rows of kind generator,)
	$(call metrics_arrivals,arrival_corrupt,$$1 == "u_feed1/g_line_0.u_parser.state_reg/CLK" { $$6 = "5 " $$6 } { print })
	$(call metrics_expect,arrival_corrupt,metrics-clock-tree,2,unparsed arrival,)

	@# Top run without the idle window
	@mkdir -p $(METRICS_SELFTEST)/no_idle_window/run
	@echo '{"figures": {"bench_cycles": 27692}, "checks": {}}' > $(METRICS_SELFTEST)/no_idle_window/run/report.json
	$(call metrics_expect,no_idle_window,metrics-idle-power,2,bench_idle_start_ns,\
	  METRICS_TOP_RUN=$(METRICS_SELFTEST)/no_idle_window/run)

	@# Kit without SS libraries, then one whose SS libraries state TT conditions
	@mkdir -p $(METRICS_SELFTEST)/idle_window/run
	@echo '{"figures": {"bench_idle_start_ns": 40000, "bench_idle_end_ns": 60000}, "checks": {}}' \
	  > $(METRICS_SELFTEST)/idle_window/run/report.json
	$(call metrics_liberty_heads,$(METRICS_SELFTEST)/ss_library_missing/kit,TT,0.7,25)
	$(call metrics_expect,ss_library_missing,metrics-idle-power,2,library at SS .* found 0,\
	  METRICS_TOP_RUN=$(METRICS_SELFTEST)/idle_window/run FLOW_HOME=$(abspath $(METRICS_SELFTEST))/ss_library_missing/kit)
	$(call metrics_liberty_heads,$(METRICS_SELFTEST)/ss_not_at_target/kit,TT,0.7,25)
	$(call metrics_liberty_heads,$(METRICS_SELFTEST)/ss_not_at_target/kit,SS,0.7,25)
	$(call metrics_expect,ss_not_at_target,metrics-idle-power,2,states 0.7 V and 25 C.* expected 0.63 V and 100 C at SS,\
	  METRICS_TOP_RUN=$(METRICS_SELFTEST)/idle_window/run FLOW_HOME=$(abspath $(METRICS_SELFTEST))/ss_not_at_target/kit)

	@# The kit's own libraries and a top SPEF that is missing
	@mkdir -p $(METRICS_SELFTEST)/spef_missing
	@echo 'module arb_top; endmodule' > $(METRICS_SELFTEST)/spef_missing/arb_top.v
	@echo 'module arb_feed; endmodule' > $(METRICS_SELFTEST)/spef_missing/arb_feed.v
	@echo '*SPEF "IEEE 1481-1998"' > $(METRICS_SELFTEST)/spef_missing/arb_feed.spef
	$(call metrics_expect,spef_missing,metrics-idle-power,2,top SPEF .*absent.spef is missing,\
	  METRICS_TOP_RUN=$(METRICS_SELFTEST)/idle_window/run \
	  METRICS_TOP_NETLIST=$(METRICS_SELFTEST)/spef_missing/arb_top.v METRICS_FEED_NETLIST=$(METRICS_SELFTEST)/spef_missing/arb_feed.v \
	  METRICS_TOP_SPEF=$(METRICS_SELFTEST)/spef_missing/absent.spef METRICS_FEED_SPEF=$(METRICS_SELFTEST)/spef_missing/arb_feed.spef)

	@# Drops that add to 3.15%, then a run whose ir check never ran
	@mkdir -p $(METRICS_SELFTEST)/ir_over/top $(METRICS_SELFTEST)/ir_over/feed $(METRICS_SELFTEST)/ir_not_run/run
	@echo '{"name": "arb_top", "figures": {"ir_drop_pct": 2.7}, "checks": {"ir": {"status": "pass"}}}' \
	  > $(METRICS_SELFTEST)/ir_over/top/report.json
	@echo '{"name": "arb_feed", "figures": {"ir_drop_pct": 0.45}, "checks": {"ir": {"status": "pass"}}}' \
	  > $(METRICS_SELFTEST)/ir_over/feed/report.json
	$(call metrics_expect,ir_over,metrics-ir,1,^MISS +static drop,\
	  METRICS_TOP_RUN=$(METRICS_SELFTEST)/ir_over/top METRICS_FEED_RUN=$(METRICS_SELFTEST)/ir_over/feed)
	@echo '{"name": "arb_top", "figures": {}, "checks": {"placement": {"status": "pass"}}}' \
	  > $(METRICS_SELFTEST)/ir_not_run/run/report.json
	$(call metrics_expect,ir_not_run,metrics-ir,2,ir check did not run,\
	  METRICS_TOP_RUN=$(METRICS_SELFTEST)/ir_not_run/run METRICS_FEED_RUN=$(METRICS_SELFTEST)/ir_over/feed)

	@# Workload log with a latency of 30 cycles
	@mkdir -p $(METRICS_SELFTEST)/latency_over/bench
	@printf 'FIGURE latency_cycles 30\nFIGURE cycles 27692\nBENCH PASS\n' \
	  > $(METRICS_SELFTEST)/latency_over/bench/run.test=workload.log
	$(call metrics_expect,latency_over,metrics-latency,1,^MISS +in-order latency,METRICS_TOP_RUN=$(METRICS_SELFTEST)/latency_over)

	@! grep -q 'NOT AS EXPECTED' $(METRICS_SELFTEST)/$@.txt

# ==============================================================================
# Self-test cases on the design
# ==============================================================================

metrics-selftest-design:
	@mkdir -p $(METRICS_SELFTEST)
	@rm -f $(METRICS_SELFTEST)/$@.txt
	@for file in $(METRICS_TOP_NETLIST) $(METRICS_FEED_NETLIST) $(METRICS_SELFTEST_DB); do \
	  [ -s $$file ] || { echo "ERROR $@ could not run: $$file is missing or empty"; exit 2; }; \
	done

	@# Flat timing without the top's SPEF
	$(call metrics_expect,flat_no_spef,metrics-flat-timing,2,absent.spef,\
	  METRICS_SESSIONS=func_SS METRICS_TOP_SPEF=$(METRICS_SELFTEST)/flat_no_spef/absent.spef)

	@# Partition netlist without its clock gates, then with every cell in SLVT
	@mkdir -p $(METRICS_SELFTEST)/gates_removed $(METRICS_SELFTEST)/all_slvt
	@awk 'BEGIN { RS = ";"; ORS = ";" } !/ICGx[0-9]/' $(METRICS_FEED_NETLIST) \
	  | sed '$$ s/;$$//' > $(METRICS_SELFTEST)/gates_removed/arb_feed.v
	$(call metrics_expect,gates_removed,metrics-clock-gating,1,,\
	  METRICS_FEED_NETLIST=$(METRICS_SELFTEST)/gates_removed/arb_feed.v)
	@sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(METRICS_FEED_NETLIST) > $(METRICS_SELFTEST)/all_slvt/arb_feed.v
	$(call metrics_expect,all_slvt,metrics-vt,1,,METRICS_FEED_NETLIST=$(METRICS_SELFTEST)/all_slvt/arb_feed.v)

	@# Partition database whose floorplan started at 60%
	@mkdir -p $(METRICS_SELFTEST)/start_moved
	@printf 'read_db %s\n%s\nwrite_db %s\n' $(METRICS_SELFTEST_DB) \
	  '[odb::dbDoubleProperty_find [ord::get_db_block] start_utilization] setValue 0.60' \
	  $(METRICS_SELFTEST)/start_moved/arb_feed.odb \
	  | openroad -exit -no_init -no_splash -threads 1 > $(METRICS_SELFTEST)/start_moved/write.log 2>&1
	$(call metrics_expect,start_moved,metrics-utilization,1,,\
	  METRICS_FEED_DB=$(METRICS_SELFTEST)/start_moved/arb_feed.odb)

	@! grep -q 'NOT AS EXPECTED' $(METRICS_SELFTEST)/$@.txt

# ==============================================================================
# Partition timing views
# ==============================================================================

METRICS_FEED_VIEWS       ?= build/arb_feed/views
METRICS_VIEW_ERROR_LIMIT ?= 5
METRICS_VIEW_CORNERS     ?= SS:slow FF:fast

.PHONY: metrics-view-error metrics-selftest-views

# A measurement with no target of the specification behind it, so it is not
# one of METRICS_CHECKS. Each corner reads its own view in its own session.
metrics-view-error:
	@rm -f $(METRICS_BUILD)/metrics-view-error.*
	@worst=0; \
	for pair in $(METRICS_VIEW_CORNERS); do \
	  corner=$${pair%:*}; \
	  VIEW_ERROR_CORNER=$$corner VIEW_ERROR_VIEW=$(METRICS_FEED_VIEWS)/arb_feed_$${pair#*:}.lib \
	  VIEW_ERROR_NETLIST=$(METRICS_FEED_NETLIST) VIEW_ERROR_SPEF=$(METRICS_FEED_SPEF) \
	  VIEW_ERROR_LIMIT=$(METRICS_VIEW_ERROR_LIMIT) VIEW_ERROR_OUT=$(METRICS_BUILD)/view_error \
	  $(METRICS_CHECK) own_view_error $(METRICS_BUILD)/metrics-view-error.$$corner.log $(METRICS_TIMEOUT) \
	    $(METRICS_STA) scripts/metrics/view_error.tcl; \
	  status=$$?; [ $$status -le $$worst ] || worst=$$status; \
	done; \
	exit $$worst

# The real slow view must pass a limit of 1 ns. Its copy with every arc moved
# 20 ps in the direction of the worst error must miss a limit 10 ps above
# that error. A pin that the netlist lacks and a value that is no number must
# stop the check. Only SS is run.
METRICS_SELFTEST_VIEW = $(METRICS_FEED_VIEWS)/arb_feed_slow.lib

metrics-selftest-views:
	@mkdir -p $(METRICS_SELFTEST)
	@rm -f $(METRICS_SELFTEST)/$@.txt
	@for file in $(METRICS_FEED_NETLIST) $(METRICS_FEED_SPEF) $(METRICS_SELFTEST_VIEW); do \
	  [ -s $$file ] || { echo "ERROR $@ could not run: $$file is missing or empty"; exit 2; }; \
	done

	@# Real view, loose limit
	$(call metrics_expect,view_base,metrics-view-error,0,^PASS +view error setup SS,\
	  METRICS_VIEW_CORNERS=SS:slow METRICS_VIEW_ERROR_LIMIT=1000)

	@# Every arc 20 ps further out
	@mkdir -p $(METRICS_SELFTEST)/view_shifted/views
	@worst=$$(sed -n 's/^FIGURE view_error_worst_SS_ps //p' $(METRICS_SELFTEST)/view_base/metrics-view-error.SS.log); \
	[ -n "$$worst" ] || { echo "ERROR $@ could not run: view_base gave no worst error"; exit 2; }; \
	awk -v worst=$$worst -v limit_file=$(METRICS_SELFTEST)/view_shifted/limit \
	  'BEGIN { shift = worst < 0 ? -20 : 20; print (worst < 0 ? -worst : worst) + 10 > limit_file } \
	   /(rise|fall)_constraint\(|cell_(rise|fall)\(/ { table = 1 } \
	   table && /values\("/ { \
	     start = index($$0, "\"") + 1; stop = index(substr($$0, start), "\"") - 1; \
	     count = split(substr($$0, start, stop), items, ","); text = ""; \
	     for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", items[i] + shift); \
	     $$0 = substr($$0, 1, start - 1) text substr($$0, start + stop) } \
	   /}/ { table = 0 } { print }' \
	  $(METRICS_SELFTEST_VIEW) > $(METRICS_SELFTEST)/view_shifted/views/arb_feed_slow.lib
	$(call metrics_expect,view_shifted,metrics-view-error,1,^MISS +view error,\
	  METRICS_VIEW_CORNERS=SS:slow METRICS_FEED_VIEWS=$(METRICS_SELFTEST)/view_shifted/views \
	  METRICS_VIEW_ERROR_LIMIT=$$(cat $(METRICS_SELFTEST)/view_shifted/limit))

	@# Pin renamed, then a value that is no number
	@mkdir -p $(METRICS_SELFTEST)/view_pin_unknown/views $(METRICS_SELFTEST)/view_value_corrupt/views
	@sed 's/pin("wake")/pin("wake_spare")/' $(METRICS_SELFTEST_VIEW) \
	  > $(METRICS_SELFTEST)/view_pin_unknown/views/arb_feed_slow.lib
	$(call metrics_expect,view_pin_unknown,metrics-view-error,2,port wake_spare of the view is not in the netlist,\
	  METRICS_VIEW_CORNERS=SS:slow METRICS_FEED_VIEWS=$(METRICS_SELFTEST)/view_pin_unknown/views)
	@sed '0,/values("/s/values("/values("x/' $(METRICS_SELFTEST_VIEW) \
	  > $(METRICS_SELFTEST)/view_value_corrupt/views/arb_feed_slow.lib
	$(call metrics_expect,view_value_corrupt,metrics-view-error,2,unparsed number .x,\
	  METRICS_VIEW_CORNERS=SS:slow METRICS_FEED_VIEWS=$(METRICS_SELFTEST)/view_value_corrupt/views)

	@! grep -q 'NOT AS EXPECTED' $(METRICS_SELFTEST)/$@.txt
