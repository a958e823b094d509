# ------------------------------------------------------------------------------
# repair.tcl : timing repair on the clock tree and the scan chains
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage scan_stitch

# ==============================================================================
# Repair
# ==============================================================================

# Port budgets follow the propagated clock once the SDC is read again.
set ::clock_tree_built 1
read_timing_setup
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
repair_clock_nets
detailed_placement

# Placement's buffering left single buffers with up to 118 loads packed in a
# few microns. The router joins such pins in chains on M1 and M2, whose
# resistance put 112 ps of wire delay and a 0.34 ns slew at FF behind a
# BUFx24 whose own output slew was 19 ps (feed_signoff_6); the estimates of
# global route do not show it. A fanout bound splits these nets before routing.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Hold buffers on the high-fanout input nets can leave slow edges behind.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $report_dir/repair.latency.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing repair
puts [format "timing repair: hold wns %.1f ps (fast)" [sta::worst_slack -min -scene fast]]

global_connect
check_macros
check_supplies 1
check_constrained
save_stage repair
