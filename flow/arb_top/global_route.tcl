# ------------------------------------------------------------------------------
# global_route.tcl : top global routing and repair on its parasitics
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/clock_figures.tcl
load_stage $::env(TOP_CTS)
set ::clock_tree_built 1
read_flow_constraints
propagated_clock_settings
set_wire_rc -clock -layer M5

# ==============================================================================
# Routing
# ==============================================================================

# M2 and M3 carry the cells' pin access, so they keep the most room.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/grt.congestion.rpt \
    -verbose

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -global_routing
report_stage_timing grt_before_repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 5} message]} {
    puts "grt: hold repair stopped, $message"
}

# Repaired cells are legalized and the top is routed again as a whole. The
# incremental route of the repaired nets stayed in its maze routing for over
# half an hour after 1,830 hold buffers (release_build_6), where the first
# route takes two minutes. Routed again as a whole, that top kept an
# overflow of 206 after 50 iterations, nearly all beside the line ports on
# the west edge (x 3 to 7 um, y 169 to 209 um) and a few near (70, 165) um
# (grt_trial_1), so the route may end congested and the detailed router,
# which has every track there, takes the rest. The overflow is printed.
detailed_placement
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/grt.repaired.rpt \
    -allow_congestion \
    -verbose
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================

estimate_parasitics -global_routing
report_stage_timing grt
report_stage_area grt
report_clock_figures grt

# The first full pass routes whatever the timing, so that sign-off sees every
# class of miss. The gap to timing is printed for the run record.
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack  [sta::worst_slack -min -scene fast]
unset_case_analysis [get_ports scan_en]
global_connect
puts [format "grt: setup %.1f ps, hold %.1f ps before detailed routing" $setup_slack $hold_slack]
write_db $::env(TOP_ODB)
