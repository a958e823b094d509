# ------------------------------------------------------------------------------
# clock_figures.tcl : clock figures and propagated-clock settings
# ------------------------------------------------------------------------------

# The partition's Liberty view gives the latency from its clock pin to its
# registers as min_clock_tree_path and max_clock_tree_path, in ps.
proc view_latency {lib_file kind} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"} $kind]
    if {![regexp $pattern $text -> latency]} {
        error "$lib_file has no ${kind}_clock_tree_path"
    }
    return $latency
}

# Clock arrivals at the slow corner, in ps: the top's scan flops on clk and on
# axil_clk, the SRAM clock pins, and the partitions' registers, which are
# their clock pin's arrival plus the view's internal latency. The fast
# corner's figures (clk_fast, feed_fast) are its early arrivals.
proc clock_figures {} {
    set figures [dict create]
    foreach {clock property} {clk arrival_max_rise axil_clk arrival_max_rise clk_fast arrival_min_rise} {
        set arrivals {}
        foreach pin [all_registers -clock [string map {_fast {}} $clock] -clock_pins] {
            if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend arrivals [get_property $pin $property]
            }
        }
        if {[llength $arrivals] == 0} {
            error "no scan flop found on $clock"
        }
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        dict set figures $clock [list [llength $arrivals] [expr {$sum / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set arrivals {}
    foreach pin [get_pins -hierarchical */clk] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    dict set figures sram [list [llength $arrivals] 0 [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
    set low_latency  [view_latency $::env(FEED_LIB_SLOW) min]
    set high_latency [view_latency $::env(FEED_LIB_SLOW) max]
    set pins {}
    foreach name {u_feed0 u_feed1 u_feed2 u_feed3} {
        lappend pins [get_property [get_pins $name/clk] arrival_max_rise]
    }
    dict set figures feed [list 4 0 [expr {[tcl::mathfunc::min {*}$pins] + $low_latency}] \
        [expr {[tcl::mathfunc::max {*}$pins] + $high_latency}]]
    dict set figures feed_pins [list 4 0 [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
    dict set figures view [list $low_latency $high_latency]
    set pins {}
    foreach name {u_feed0 u_feed1 u_feed2 u_feed3} {
        lappend pins [get_property [get_pins $name/clk] arrival_min_rise]
    }
    dict set figures feed_fast [list 4 0 \
        [expr {[tcl::mathfunc::min {*}$pins] + [view_latency $::env(FEED_LIB_FAST) min]}] \
        [expr {[tcl::mathfunc::max {*}$pins] + [view_latency $::env(FEED_LIB_FAST) max]}]]
    return $figures
}

# Insertion and skew of clk across both levels, and the insertion through the
# divider, to STAGE.clock.rpt and a line of the log
proc report_clock_figures {stage} {
    global report_dir
    set figures [clock_figures]
    lassign [dict get $figures clk] count mean low high
    lassign [dict get $figures axil_clk] axil_count axil_mean axil_low axil_high
    lassign [dict get $figures sram] sram_count - sram_low sram_high
    lassign [dict get $figures feed] - - feed_low feed_high
    lassign [dict get $figures feed_pins] - - pin_low pin_high
    lassign [dict get $figures view] view_low view_high
    set skew [expr {max($high, $feed_high) - min($low, $feed_low)}]
    set insertion [expr {max($high, $feed_high)}]
    set channel [open $report_dir/$stage.clock.rpt w]
    puts $channel "Clock arrivals at the slow corner (ps)"
    puts $channel [format "%-34s %6s %8s %8s %8s" group count mean low high]
    puts $channel [format "%-34s %6d %8.1f %8.1f %8.1f" "top flops on clk" $count $mean $low $high]
    puts $channel [format "%-34s %6d %8.1f %8.1f %8.1f" "top flops on axil_clk" $axil_count $axil_mean $axil_low $axil_high]
    puts $channel [format "%-34s %6d %8s %8.1f %8.1f" "SRAM clock pins" $sram_count - $sram_low $sram_high]
    puts $channel [format "%-34s %6d %8s %8.1f %8.1f" "partition clock pins" 4 - $pin_low $pin_high]
    puts $channel [format "%-34s %6s %8s %8.1f %8.1f" "partition view latency" - - $view_low $view_high]
    puts $channel [format "%-34s %6d %8s %8.1f %8.1f" "partition registers" 4 - $feed_low $feed_high]
    puts $channel ""
    puts $channel [format "clk insertion, both levels         %8.1f" $insertion]
    puts $channel [format "clk skew, both levels              %8.1f" $skew]
    puts $channel [format "axil_clk insertion                 %8.1f" $axil_high]
    lassign [dict get $figures clk_fast] fast_count fast_mean fast_low fast_high
    lassign [dict get $figures feed_fast] - - feed_fast_low feed_fast_high
    puts $channel ""
    puts $channel "Early clock arrivals at the fast corner (ps)"
    puts $channel [format "%-34s %6s %8s %8s %8s" group count mean low high]
    puts $channel [format "%-34s %6d %8.1f %8.1f %8.1f" "top flops on clk" $fast_count $fast_mean $fast_low $fast_high]
    puts $channel [format "%-34s %6d %8s %8.1f %8.1f" "partition registers" 4 - $feed_fast_low $feed_fast_high]
    close $channel
    puts [format "clock %s: clk insertion %.1f ps, skew %.1f ps across both levels, axil_clk insertion %.1f ps" \
        $stage $insertion $skew $axil_high]
}

# Once the clock propagates, the flow's zero minimum delay on scan_en counts
# from an ideal edge ahead of the whole insertion, so its delays count from
# the register at the mean arrival instead, as in the shift constraints. The
# seven-cycle window would stretch to seven axil_clk cycles and ask 5.6 ns of
# hold on the slave's scan enables, so axil_clk gets its own count, with the
# hold given in its cycles (-end) because by default it counts clk cycles.
#
# The AXI4-Lite ports count from the forwarded clock at its pin, and with
# both corners loaded its latency mixes them, so that their hold checks ask
# for a fix that no buffer count meets (7,700 hold buffers left axil_rdata at
# -185 ps). Their hold is left to the sign-off, which loads one corner at a
# time.
proc propagated_clock_settings {} {
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference -max 150 [get_ports scan_en]
    set_input_delay {*}$reference -min 0   [get_ports scan_en]
    set_multicycle_path -setup 7 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold  6 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup 3      -from [get_ports scan_en] -to [get_clocks axil_clk]
    set_multicycle_path -hold  2 -end -from [get_ports scan_en] -to [get_clocks axil_clk]
    set_false_path -hold -to   [get_ports -filter "direction == output" axil_*]
    set_false_path -hold -from [get_ports -filter "direction == input" axil_*]

    # With both corners loaded, axil_clk takes the slow latency up to the
    # divider at the fast corner too, and hold repair between the two clocks
    # chased misses of 90 ps that do not exist (RSZ-0060 in the tree stage).
    # These paths are repaired in the ECO's hold session, which loads the
    # fast corner alone.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
    set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]

    # The same mixing times axil_clk against itself: its capture edge takes
    # the slow latency to the divider and the launch the fast one, so that a
    # scan path between two neighbouring axil_clk flops read -21.6 ps with
    # 213 ps of reconvergence pessimism (top_trial_10), and the tree stage's
    # hold repair spent its buffer limit there. These paths too are repaired
    # in the ECO's hold session, which loads the fast corner alone and does
    # not read these settings; sign-off checks them as constrained.
    set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks axil_clk]
}
