# ------------------------------------------------------------------------------
# detail_place.tcl : legal placement
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage global_place
read_timing_setup

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing detail_place
save_stage detail_place
