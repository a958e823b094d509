# ------------------------------------------------------------------------------
# place.tcl : top-level placement around the partitions
# ------------------------------------------------------------------------------

read_db $::env(TOP_FLOORPLAN)
foreach lib [concat $::env(LIB_FILES) $::env(FEED_LIB_SLOW)] {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# ==============================================================================
# Netlist clean-up
# ==============================================================================

# The clock buffers carry the generated clocks' definitions, so they keep
# their names and cells.
set clock_buffers [get_cells {*u_clock_buffer *u_clock_out_buffer}]
if {[llength $clock_buffers] != 2} {
    error "expected the divider and forwarding buffers, found [llength $clock_buffers]"
}
set_dont_touch $clock_buffers

# Synthesis buffers are replaced by placement-aware repair below.
remove_buffers

# ==============================================================================
# Global placement
# ==============================================================================

set_dont_use $::env(TOP_PLACE_DONT_USE)
global_placement \
    -density        0.60 \
    -pad_left       1 \
    -pad_right      1 \
    -timing_driven

# ==============================================================================
# Repair and legalization
# ==============================================================================

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_db $::env(TOP_ODB)
