# ------------------------------------------------------------------------------
# arb_feed_views.sdc : feed partition, timing views
# ------------------------------------------------------------------------------

# write_timing_model adds the input driving cell to every arc (25 ps at SS), and
# the top drives each pin with its own station. The functional constraints are
# therefore read with set_driving_cell turned into a command that does nothing.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

set views_status [catch {source constraints/arb_feed.sdc} views_message views_options]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$views_status} {
    return -options $views_options $views_message
}
