# ------------------------------------------------------------------------------
# eco.tcl : timing and slew repair on the routed top, one corner a session
# ------------------------------------------------------------------------------

# The flow's last repair ran on global-route estimates, and detailed routing
# moved the figures. This stage works on the extracted routed top in
# sessions named by TOP_ECO_PHASE: setup at the slow corner, hold at the
# fast corner and then at the slow one, hold in scan shift at the slow
# corner, slew and load at the slow corner and then at the fast one, and
# routing. A second round of
# the same sessions (hold2 to route2) starts from the first round's routed
# top, where every net has its extracted wire. Each repair session loads its
# own corner alone, because with both corners loaded the generated axil_clk
# took the slow latency up to the divider at the fast corner, and hold was
# repaired on misses that sign-off does not see (top_route_6).

source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/clock_figures.tcl
set step   $::env(TOP_ECO_PHASE)
set phase  [string trimright $step 2]
set base   [file rootname $::env(TOP_ODB)]
set inputs [dict create setup $::env(TOP_ROUTE) hold ${base}_setup.odb \
    slowhold ${base}_hold.odb shifthold ${base}_slowhold.odb electrical ${base}_shifthold.odb \
    fastelectrical ${base}_electrical.odb route ${base}_fastelectrical.odb \
    hold2 ${base}_route.odb slowhold2 ${base}_hold2.odb shifthold2 ${base}_slowhold2.odb \
    electrical2 ${base}_shifthold2.odb fastelectrical2 ${base}_electrical2.odb \
    route2 ${base}_fastelectrical2.odb]
if {![dict exists $inputs $step]} {
    error "eco: unknown phase $step"
}
load_stage [dict get $inputs $step]
set ::clock_tree_built 1
set block [ord::get_db_block]
set cell_list $report_dir/eco.cells.tsv

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so each session reads the SDC once its
# parasitics are extracted, and the parasitics again after the SDC's loads.
# Read on a database without parasitics, the reference was a register that
# sign-off does not pick, and the shift hold session saw +31.3 ps where
# sign-off read -44.1 ps at the AXI4-Lite inputs (top_signoff_8).
proc read_phase_constraints {} {
    if {$::phase eq "shifthold"} {
        # The scan shift mode's constraints in place of the functional ones,
        # with the flow's own settings. Those free scan_en for the functional
        # mode's repairs, and shift holds it high again.
        set ::env(SDC_FILE) $::env(PROJECT_DIR)/constraints/arb_top_shift.sdc
        read_flow_constraints

        # scan_en is held high at the flops' scan enables alone. Held at the
        # port, it reaches the clock gates' SE too, and an ICG whose SE is
        # held high passes no clock edge in OpenSTA, so every gated register
        # was untimed here: this session saw no path from axil_wdata[29],
        # where sign-off read -41.3 ps at SS (top_signoff_9).
        # The gates' SE is then left untimed, since scan_en holds still
        # through shift.
        set scan_flops  [get_cells -quiet -filter "ref_name =~ SDFH*" *]
        set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        set flop_enables [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
        set gate_enables [get_pins -of_objects $clock_gates -filter "direction == input && name == SE"]
        set_case_analysis 1 $flop_enables
        set_false_path -through $gate_enables
    } else {
        read_flow_constraints
    }
    if {$::phase ni {hold slowhold shifthold}} {
        propagated_clock_settings
    }
    if {$::phase in {setup electrical}} {
        # The host outputs' budget counts from the register nearest the
        # mean clock arrival. Timed flat, over the partitions' registers as
        # well, that register is one inside a partition whose clock comes
        # 15.0 ps before the top's reference register, and host_tdata[399]
        # read -4.6 ps at SS where the top read +10.4 ps (metrics15 and
        # top_signoff_10 on top_route_15). The setup sessions count those
        # outputs' maximum delay 15 ps longer to cover that.
        set reference [at_mean_arrival clk]
        set_output_delay {*}$reference -max 565 [get_ports {host_tdata* host_tkeep* host_tvalid}]
    }
    if {$::phase in {hold slowhold}} {
        set reference [at_mean_arrival clk]
        set_input_delay {*}$reference -max 150 [get_ports scan_en]
        set_input_delay {*}$reference -min 0   [get_ports scan_en]
        set_multicycle_path -setup 7 -from [get_ports scan_en] -to [get_clocks clk]
        set_multicycle_path -hold  6 -from [get_ports scan_en] -to [get_clocks clk]
        set_multicycle_path -setup 3      -from [get_ports scan_en] -to [get_clocks axil_clk]
        set_multicycle_path -hold  2 -end -from [get_ports scan_en] -to [get_clocks axil_clk]

        # Flat timing of both levels read hold at the timestamp inputs 10 ps
        # worse than the top does on the partition's views (ts_value[21]
        # -35.0 against -25.0 ps at SS, metrics13 and top_signoff_8 on
        # top_route_13). There the reference register's clock came 10 ps
        # earlier and the capturing register's 8 ps later. The hold sessions
        # count the core inputs' minimum delay 12 ps early to cover that.
        set_input_delay {*}$reference -min -12 [get_ports {line* ts_value* host_tready}]
    }
    if {$::phase eq "hold"} {
        # The partition's views leave out the 5% derate on its data and clock
        # paths, so they ask less hold of an input than the routed partition
        # needs (line inputs 16.5 ps at FF, view_error_2). Flat timing of
        # both levels read hold from the line stations into the parsers'
        # input registers of u_feed0 and u_feed2 at -8.0 ps at FF where the
        # top, on the views, read them met (metrics23 and top_signoff_20,
        # release_build_9). The fast hold sessions therefore ask 16 ps more
        # hold at every partition input, on top of the clock's 8 ps and the
        # session's margin.
        set partition_clocks [get_pins -quiet u_feed*/clk]
        if {[llength $partition_clocks] != 4} {
            error "eco: [llength $partition_clocks] partition clock pins found, not 4"
        }
        set_clock_uncertainty -hold 24 $partition_clocks
        puts "eco: 24 ps of hold uncertainty at the 4 partition clock pins"
    }
    if {$::phase in {slowhold shifthold}} {
        # The partition's views are optimistic on its outputs' hold, by up to
        # 25 ps at FF against the routed partition (view_error_2), and flat
        # timing of both levels read hold from u_feed2's egr_tdata into egress
        # 2's station at -10.8 ps at SS and -3.8 ps at FF where the top, on
        # the views, read them met by more than 5 ps (metrics20 and
        # top_signoff_17, release_build_3). The view's arc to egr_tdata[91]
        # is 15.7 ps shorter at SS than the flat path. The hold sessions at
        # SS therefore ask 20 ps more hold at every top register that a
        # partition output reaches, on top of the clock's 8 ps and the
        # session's margin; their buffers add about half as much at FF. Asked
        # at FF as well, the fast session found 2,150 endpoints in place of
        # 444 and stopped at -33.1 ps after 3,165 buffers (eco_trial_1, on
        # the routed top of release_build_3).
        set partition_outputs [get_pins -quiet -filter "direction == output" u_feed*/*]
        if {![llength $partition_outputs]} {
            error "eco: no partition output pins found"
        }
        set capture_clocks {}
        foreach endpoint [get_fanout -from $partition_outputs -endpoints_only -flat] {
            if {[catch {set cell [get_cells -quiet -of_objects $endpoint]}] || $cell eq ""} {
                continue
            }
            if {[string match SDFH* [get_property $cell ref_name]]} {
                lappend capture_clocks [get_pins -of_objects $cell -filter "name == CLK"]
            }
        }
        if {![llength $capture_clocks]} {
            error "eco: no top register is reached from a partition output"
        }
        set_clock_uncertainty -hold 28 $capture_clocks
        puts "eco: 28 ps of hold uncertainty at [llength $capture_clocks] registers after partition outputs"
    }
}

define_process_corner -ext_model_index 0 X
proc read_extracted {name {constraints 1}} {
    global report_dir
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $report_dir/$name.spef
    set corners {slow fast}
    if {$::env(TOP_CORNER) ne ""} {
        set corners $::env(TOP_CORNER)
    }
    foreach corner $corners {
        read_spef -corner $corner $report_dir/$name.spef
    }
    if {$constraints} {
        read_phase_constraints
        foreach corner $corners {
            read_spef -corner $corner $report_dir/$name.spef
        }
    }
}

# Worst slack of the loaded corner, with the paths
proc report_phase {step} {
    global report_dir
    set shift [expr {$::phase eq "shifthold"}]
    if {!$shift} {
        set_case_analysis 0 [get_ports scan_en]
    }
    set kind [expr {$::env(TOP_CORNER) eq "slow" && $::phase ni {slowhold shifthold} ? "max" : "min"}]
    set wns [sta::worst_slack -$kind]
    set tns [sta::total_negative_slack -$kind]
    set report [open $report_dir/eco_$step.timing.rpt w]
    puts $report [format "step %s  corner %s  %s wns %.1f ps  tns %.1f ps" $step $::env(TOP_CORNER) \
        [expr {$kind eq "max" ? "setup" : "hold"}] $wns $tns]
    close $report
    report_checks -path_delay $kind -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/eco_$step.timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_$step.drv.rpt
    set channel [open $report_dir/eco_$step.drv.rpt]
    set slew_pins [regexp -all {VIOLATED} [read $channel]]
    close $channel
    if {!$shift} {
        unset_case_analysis [get_ports scan_en]
    }
    puts [format "eco %s: %s wns %.1f ps, tns %.1f ps (%s), %d limit violators" $step \
        [expr {$kind eq "max" ? "setup" : "hold"}] $wns $tns $::env(TOP_CORNER) $slew_pins]
}

# Buffers that repair put on the south ports' nets up the channel between
# the south partitions stood where no row was, when the channel had rows at
# its foot alone: 28 of them stopped the legalizer in the slew session of
# top_route_14 (DPL-0036). Judged along the rows' height alone, a rule that
# took such buffers out took out the hold buffers that repair puts at the
# line ports too, which stand in the die's margin west of the first site.
# Taking out every new buffer more than 3 um from a row, across or along it,
# then left the south ports' nets without their repeaters: in the second
# slew session of top_route_15, 35 of its 103 new buffers went, 16 of them
# 2 to 5 um east of the channel's rows, and sign-off read 0.434 ns at SS on
# a net of 165 um from a BUFx8 at the channel's foot (top_signoff_10). A new
# buffer up to 12 um from a row is now moved onto the nearest point of that
# row, for the legalizer to place it there; one further away, over a
# partition, is taken out, and its net keeps the driver that it had.
proc remove_rowless_buffers {before} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {3 * $dbu}]
    set limit [expr {12 * $dbu}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set names {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest {}
        set distance {}
        foreach row $rows {
            lassign $row x0 x1 y0 y1
            set cx [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
            set cy [expr {min(max($y, $y0), $y1)}]
            set d  [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
                set nearest [list $cx $cy]
            }
        }
        if {$distance eq "" || $distance > $limit} {
            lappend names [$inst getName]
        } elseif {$distance > $reach} {
            $inst setLocation {*}[lmap v $nearest {expr {int($v)}}]
            incr moved
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "eco: $moved new buffers moved onto a row within 12 um, [llength $names] removed with no row within 12 um"
}

# Only new and resized cells are legalized: every other placed cell is locked
# for the legalizer and released after it.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    remove_rowless_buffers $before
    set changed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    # Where the rows near a port are full, the legalizer fails. The
    # session's new buffers are then taken out again, so that the session
    # changes sizes only and the stage goes on.
    if {[catch {detailed_placement} message]} {
        set names {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend names [$inst getName]
            }
        }
        puts "eco: legalization failed ($message), [llength $names] new buffers taken out"
        if {[llength $names]} {
            remove_buffers {*}$names
        }
        set changed [expr {$changed - [llength $names]}]
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $changed
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# The global router's callbacks follow every edit in a repair session, and a
# threshold swap without them stopped the session (SIGSEGV in addDirtyNet).
proc repair_session {body} {
    global base block step
    read_extracted eco_$step
    report_phase ${step}_before
    set before [cell_masters]
    global_route -start_incremental
    uplevel 1 $body
    set changed [legalize_changed $before]
    global_route -end_incremental
    puts "eco $step: $changed cells new or resized"
    write_db ${base}_$step.odb

    # The figures after the repair are extracted too, where the new and
    # moved cells' nets have no wire yet. Global-route estimates, read here
    # before, gave nets of the routed top no wire at all.
    read_extracted eco_${step}_after 0
    report_phase ${step}_after
}

# ==============================================================================
# Setup, slow corner
# ==============================================================================

if {$phase eq "setup"} {
    if {$::env(TOP_CORNER) ne "slow"} {
        error "eco: setup repair runs at the slow corner alone"
    }
    set channel [open $cell_list w]
    foreach inst [$block getInsts] {
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
    }
    close $channel
    repair_session {
        repair_timing -setup -setup_margin 10 -repair_tns 100
    }
}

# ==============================================================================
# Hold, fast corner
# ==============================================================================

# With the fast corner alone, the forwarded clock's latency is right, so the
# AXI4-Lite ports' hold is repaired too. The kit's hold buffers are freed as
# in the tree stage.
if {$phase in {hold slowhold}} {
    set corner [expr {$phase eq "hold" ? "fast" : "slow"}]
    if {$::env(TOP_CORNER) ne $corner} {
        error "eco: the $phase session runs at the $corner corner alone"
    }
    # Sign-off checks hold at every corner, and at SS the clock's insertion
    # is longest: line inputs, whose minimum delay counts from the mean
    # clock, read -22.5 ps at SS after the fast session alone, and the
    # AXI4-Lite inputs -39.2 ps in shift mode (top_signoff_6). A second
    # session repairs hold at SS with a smaller margin and buffer limit.
    #
    # The second round's last full route moves every net, the clock's too:
    # the scan path from u_feed3/scan_out[4] into the spine station, left at
    # +8.0 ps at SS by the second slow session, read -5.4 ps in sign-off
    # (top_route_15, top_signoff_10). The second round's slow sessions
    # therefore repair to a margin of 20 ps, which covers that move.
    set margin  [expr {$phase eq "hold" ? 12 : ($step eq "slowhold2" ? 20 : 8)}]
    set percent [expr {$phase eq "hold" ? 10 : 5}]
    repair_session {
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
        if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
            puts "eco: hold repair stopped, $message"
        }
        set_dont_use $::env(TOP_PLACE_DONT_USE)
    }
}

# ==============================================================================
# Hold in scan shift, slow corner
# ==============================================================================

# The sessions above time the functional mode alone, and sign-off found
# hold misses in shift at SS that no session had seen: -35.8 ps on 98
# endpoints, the AXI4-Lite inputs to their first registers and the chains
# between the line stations (top_signoff_7). This session reads the shift
# mode's constraints, whose period of 10 ns leaves setup free.
if {$phase eq "shifthold"} {
    if {$::env(TOP_CORNER) ne "slow"} {
        error "eco: the shift hold session runs at the slow corner alone"
    }
    repair_session {
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
        set margin [expr {$step eq "shifthold2" ? 20 : 8}]
        if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 5} message]} {
            puts "eco: hold repair stopped, $message"
        }
        set_dont_use $::env(TOP_PLACE_DONT_USE)
    }
}

# ==============================================================================
# Slew and load, slow corner, then fast corner
# ==============================================================================

# After hold repair, since hold buffers on long nets leave slow edges.
# Sign-off judges the limits at every corner, and at FF it read more pins
# over them than at SS (83 against 62, top_signoff_10), the scan enable's
# fan-out among them, so a session at the fast corner follows the one at the
# slow corner.
#
# The hold sessions' buffers and their nets are not routed yet, so the
# extraction gives those nets no wire at all, and they were left as they were
# until the whole top was routed again: 107 slew pins at SS in sign-off
# (top_signoff_7), worst 0.666 ns. After the repair on the extracted nets, a
# second pass on placement estimates of every net repairs the unrouted ones
# too. The platform's estimate was short of the routed wire there: a new
# BUFx2 up the south channel drove 141 um, estimated at 24 fF, routed and
# extracted at 32 fF and 0.417 ns at SS, and a new BUFx24 on the scan
# enable's fan-out came out at 0.34 to 0.36 ns where the estimate held it
# under 0.256 ns (top_route_15, top_signoff_10). The second pass therefore
# estimates with 1.4 times the platform's capacitance and 1.1 times its
# resistance a micron.
proc estimated_repair {} {
    set_wire_rc -signal -resistance [expr {1.1 * 3.23151E-02}] -capacitance [expr {1.4 * 1.73323E-01}]
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 10
    source $::env(SET_RC_TCL)
}

# The scan enable's distribution: the nets from the port through its
# buffers and inverters.
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set todo  [list [[$block findBTerm scan_en] getNet]]
    set nets  [dict create]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Every signal net with more than LIMIT loads outside the scan enable's
# distribution is marked untouchable, and the list returned.
proc hold_high_fanout_nets {limit} {
    set scan_enable [scan_enable_nets]
    set held {}
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 <= $limit} {
            continue
        }
        if {[dict exists $scan_enable [$net getName]]} {
            incr split
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "eco: scan enable has [dict size $scan_enable] nets, $split over $limit loads;\
        [llength $held] other nets over $limit loads held"
    return $held
}

if {$phase in {electrical fastelectrical}} {
    set corner [expr {$phase eq "electrical" ? "slow" : "fast"}]
    if {$::env(TOP_CORNER) ne $corner} {
        error "eco: the $phase session runs at the $corner corner alone"
    }
    # The scan enable reaches its 6,500 loads through a chain of BUFx24
    # repeaters, each with 44 to 107 loads in a row of the spine. The router
    # joins such pins in chains on M1 and M2, and a BUFx24 whose own output
    # slew was 15 ps gave 113 ps of wire delay and 0.338 ns at its farthest
    # load at FF (fastelectrical session of top_route_16, 39 such pins), where
    # placement estimates, even the raised ones below, read no miss. The
    # partition met the same with placement's buffering and bounds its
    # fanout at 32 (its repair stage). Here the bound is held on the scan
    # enable's nets alone: on every net, it put chains of BUFx2 fanout
    # buffers on the stations' select nets, and setup read -93.7 ps at SS
    # once routed (second try of top_route_16). The other nets with more
    # than 32 loads are held untouched while the bound applies.
    repair_session {
        set others [hold_high_fanout_nets 32]
        set_max_fanout 32 [current_design]
        repair_design -slew_margin 15 -cap_margin 10
        set_max_fanout 100000 [current_design]
        foreach net $others {
            $net setDoNotTouch 0
        }
        repair_design -slew_margin 15 -cap_margin 10
        if {$::phase eq "electrical"} {
            repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
        }
        estimated_repair
    }
}

# ==============================================================================
# Routing
# ==============================================================================

# The touched nets are those on a cell that is new, resized or moved. Only
# they should be routed again, but the detailed router of this release
# stopped with signal 11 after breaking the connectivity of untouched nets
# when the other wires were kept (checkConnectivity on 531 nets, trial run on
# the pre-route views), as an incremental global route from disk had broken
# 478 nets before. Every signal wire is therefore removed and the top routed
# again with the settings of the global route stage.
if {$phase eq "route"} {
    if {![file readable $cell_list]} {
        error "eco: no cell list $cell_list from the setup session"
    }
    set original [dict create]
    set channel [open $cell_list]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] name master x y
        dict set original $name [list $master $x $y]
    }
    close $channel
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $original $name] || [dict get $original $name] ne
            [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            incr changed_cells
        }
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco $step: $changed_cells cells new, resized or moved, wires of $removed nets removed"

    # The first round's routed top is the second round's input, and the
    # second writes the stage's database.
    set label  [expr {$step eq "route" ? "eco_route" : "eco"}]
    set output [expr {$step eq "route" ? "${base}_route.odb" : $::env(TOP_ODB)}]
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/$label.congestion.rpt \
        -allow_congestion \
        -verbose

    set_thread_count $::env(TOP_ROUTE_THREADS)
    set drc_report $report_dir/$label.drc.rpt
    file delete $drc_report
    detailed_route \
        -output_drc      $drc_report \
        -droute_end_iter 64 \
        -verbose         1
    if {![file exists $drc_report]} {
        error "eco: no marker report $drc_report"
    }
    set channel [open $drc_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    set routed [design_is_routed]
    puts "eco $step: $violations violations after routing"
    if {$violations > 0 || !$routed} {
        write_db ${base}_failed.odb
        error "eco: $violations violations, all nets routed: $routed, see $drc_report"
    }

    # The database is written ahead of extraction, which drops the router's
    # patches. Written after it, the top lost 14,400 M2 min-area patches and
    # sign-off failed routing, drc and lvs (top_signoff_4).
    global_connect
    write_db $output.new
    read_extracted $label
    report_stage_timing $label
    report_stage_area $label
    report_clock_figures $label
    file rename -force $output.new $output
}
