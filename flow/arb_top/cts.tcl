# ------------------------------------------------------------------------------
# cts.tcl : clock root, register tree, partition trunk and repair
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(TOP_FLOW_DIR)/clock_figures.tcl
load_stage $::env(TOP_PLACE)
read_flow_constraints
set_wire_rc -clock -layer M5
set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# ==============================================================================
# Geometry
# ==============================================================================

# The root stands in the spine on the channel's centre line, above the clk
# pin. The trunk's branch points stand in the spine's middle below and above
# the partition clock pins, so that all four are equidistant from the root.
set feeds {}
set spine_y0 [[$block getCoreArea] yMin]
set spine_y1 [[$block getCoreArea] yMax]
set west_x1  [[$block getCoreArea] xMin]
set east_x0  [[$block getCoreArea] xMax]
foreach name {u_feed0 u_feed1 u_feed2 u_feed3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: partition $name not found"
    }
    lappend feeds $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
    if {$name in {u_feed0 u_feed2}} {
        set west_x1 [expr {max($west_x1, [$box xMax])}]
    } else {
        set east_x0 [expr {min($east_x0, [$box xMin])}]
    }
}
set root_x  [expr {($west_x1 + $east_x0) / 2}]
set root_y  [expr {($spine_y0 + $spine_y1) / 2}]

proc pin_centre_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set west_pin_x [pin_centre_x [[$block findInst u_feed0] findITerm clk]]
set east_pin_x [pin_centre_x [[$block findInst u_feed1] findITerm clk]]
puts [format "cts: root at (%.2f, %.2f), branch points at x %.2f and %.2f" \
    [microns $root_x] [microns $root_y] [microns $west_pin_x] [microns $east_pin_x]]

# A new cell on a spine row near a point, left for the legalizer
proc place_cell {master_name name x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    set core   [$block getCoreArea]
    set site   [dbu 0.054]
    set row    [dbu 0.270]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_cell {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set site [dbu 0.054]
    set row  [dbu 0.270]
    $inst setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] \
        [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    $inst setPlacementStatus PLACED
}

# ==============================================================================
# Clock pins held apart
# ==============================================================================

# The partitions join the trunk after the tree is built. The SRAMs would get
# a macro tree of their own, clocked well ahead of the flops, so they hang on
# the register tree afterwards. The divider is clocked from the root itself.
set clk_net [[$block findBTerm clk] getNet]
set feed_pins {}
foreach inst $feeds {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clk_net} {
        error "cts: [$inst getName]/clk is not on clk"
    }
    $pin disconnect
    lappend feed_pins $pin
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend sram_pins $pin
    }
}
if {[llength $sram_pins] != 5} {
    error "cts: expected five SRAM clock pins, found [llength $sram_pins]"
}
set divider_flop [$block findInst u_clock_reset.u_divider.phase_reg]
set divider_buffer [$block findInst u_clock_reset.u_divider.u_clock_buffer]
set forward_buffer [$block findInst u_clock_reset.u_clock_out_buffer]
if {$divider_flop eq "NULL" || $divider_buffer eq "NULL" || $forward_buffer eq "NULL"} {
    error "cts: divider cells not found"
}
set divider_clock [$divider_flop findITerm CLK]
$divider_clock disconnect

# ==============================================================================
# Root
# ==============================================================================

# The clk pin's buffer at the channel's foot drives the trunk's wide wire up
# the channel to the spine's first row, with no repeater on the way. The
# root buffers stand there. The register tree's root buffer takes every
# remaining load of the clk port, and the divider stands beside it.
set foot_y [expr {$spine_y0 + [dbu 0.540]}]
set root_buffer [place_cell BUFx16f_ASAP7_75t_L clk_root_buffer $root_x $foot_y]
set root_net    [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set pin_buffer [place_cell BUFx24_ASAP7_75t_L clk_pin_buffer $root_x \
    [expr {[[$block getCoreArea] yMin] + [dbu 0.540]}]]
set spine_net  [odb::dbNet_create $block clk_spine]
$spine_net setSigType CLOCK
[$pin_buffer findITerm A] connect $clk_net
[$pin_buffer findITerm Y] connect $spine_net

# The trunk up the channel is 162 um long. At the least width it had 3.4 kohm
# and 32 fF, and the stage from the pin buffer to the root buffer took 128 ps
# at SS (top_signoff_8). It is drawn at the next width of each layer's table,
# five times the least.
create_ndr -name clock_trunk \
    -width   {M4 0.120 M5 0.120 M6 0.160 M7 0.160} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr clock_trunk -net clk_spine
[$root_buffer findITerm A] connect $spine_net
[$root_buffer findITerm Y] connect $root_net
move_cell $divider_flop   [expr {$root_x + [dbu 2.0]}] $foot_y
move_cell $divider_buffer [expr {$root_x + [dbu 4.0]}] $foot_y
move_cell $forward_buffer [expr {$root_x + [dbu 5.0]}] $foot_y

# The forwarded clock runs back down the channel to the axil_clk_out pin,
# about 170 um. repair_clock_nets splits wires over 178 um only, so whether
# it got a repeater depended on the placement: with one half way
# (top_route_17) the pin's latency was 499.8 ps at SS; without
# (top_route_18) 639.8 ps, and the AXI4-Lite outputs missed hold at FF by
# 17.4 ps in sign-off (top_signoff_14). A repeater half way down the
# channel is now placed here.
set forward_net [[$forward_buffer findITerm Y] getNet]
set forward_repeater [place_cell BUFx12f_ASAP7_75t_L clk_forward_repeater \
    [expr {$root_x + [dbu 5.0]}] \
    [expr {([[$block getCoreArea] yMin] + $foot_y) / 2}]]
set forward_mid [odb::dbNet_create $block clk_forward_mid]
$forward_mid setSigType CLOCK
$forward_buffer setDoNotTouch 0
[$forward_buffer findITerm Y] disconnect
[$forward_buffer findITerm Y] connect $forward_mid
$forward_buffer setDoNotTouch 1
[$forward_repeater findITerm A] connect $forward_mid
[$forward_repeater findITerm Y] connect $forward_net
$forward_repeater setDoNotTouch 1
detailed_placement
foreach inst [list $pin_buffer $root_buffer $divider_flop $divider_buffer $forward_buffer \
                  $forward_repeater] {
    $inst setPlacementStatus FIRM
}

# ==============================================================================
# Register tree
# ==============================================================================

# Each clock gate moves to the centre of its registers. Placed beside its
# enable logic, a gate's weak output drove the long wire to its own tree with
# up to 234 ps of slew.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count > 0} {
        move_cell $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
detailed_placement

# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's mean of all layers.
# The divider's buffers carry the generated clocks and keep their names and
# cells, but the tree builder must be free to drive them.
set clock_buffers [get_cells {*u_clock_buffer *u_clock_out_buffer}]
unset_dont_touch $clock_buffers
repair_clock_inverters
# The 350 flops on the ungated clock are spread over the whole die. With the
# partition's clusters of 24 within 40 um, one buffer drove 14 leaf buffers
# over 96 fF of wire and its far leaves came 380 ps late. Smaller clusters
# give the tree the levels to reach them, and buffers up to BUFx24 keep the
# host merge's flops at the east edge within reach (with BUFx12 at most they
# came 621 ps late, before any delay). The builder's own latency balancing
# is off, since its delay buffers left the flops 280 ps apart. The tree is
# balanced below, against the partitions.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size         16 \
    -sink_clustering_max_diameter 30 \
    -distance_between_buffers     60 \
    -no_insertion_delay \
    -apply_ndr none
set_wire_rc -clock -layer M5
set_dont_touch $clock_buffers

# Leaf buffers stay where the builder put them. Moved to the centre of their
# flops, some stood up to 140 um from their parents, whose wires then set
# about 100 ps of the latency at both corners, while the delay buffers of
# other branches shrink by half at FF. On the placement of top_trial13 the
# move gave an insertion of 672.6 ps, 233.5 ps of skew and a hold TNS of
# -53,590 ps at FF; without it 602.6 ps, 101.3 ps and -13,962 ps.
detailed_placement

# ==============================================================================
# Far sinks
# ==============================================================================

# The builder's clusters keep to their diameter but for stragglers: on
# top_route_14 89 flops stood over 35 um from their leaf buffer, and one,
# 90 um from it on a leaf net that spanned 115 um of the east strip, broke
# the clock slew limit at TT (63.7 ps against 60 ps, top_signoff_9). A flop
# more than 35 um from its leaf buffer moves to the nearest leaf net of the
# same branch: one with the same gate or root above it and the same number
# of tree buffers, so that it keeps its enable and its depth. It moves only
# where that leaf's buffer is at least 10 um nearer and drives at most 20
# flops.
proc tree_source {net} {
    set depth 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            return [list [$net getName] $depth]
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            return [list [$net getName] $depth]
        }
        set net $input
        incr depth
    }
}
proc flop_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}
set leaf_groups [dict create]
set leaf_driver [dict create]
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || ![llength [flop_clock_pins $net]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_driver $net [[$iterm getInst] getLocation]
        }
    }
    if {[dict exists $leaf_driver $net]} {
        dict lappend leaf_groups [tree_source $net] $net
    }
}
set far_limit [dbu 35.0]
set far_gain  [dbu 10.0]
set far_moved 0
set far_left  0
set far_worst 0
dict for {source nets} $leaf_groups {
    foreach net $nets {
        lassign [dict get $leaf_driver $net] dx dy
        foreach iterm [flop_clock_pins $net] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance <= $far_limit} {
                continue
            }
            set best NULL
            set best_distance $distance
            foreach other $nets {
                if {$other eq $net || [llength [flop_clock_pins $other]] >= 20} {
                    continue
                }
                lassign [dict get $leaf_driver $other] ox oy
                set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best ne "NULL" && $best_distance + $far_gain <= $distance} {
                $iterm disconnect
                $iterm connect $best
                incr far_moved
                set distance $best_distance
            } else {
                incr far_left
            }
            set far_worst [expr {max($far_worst, $distance)}]
        }
    }
}
# A leaf buffer whose flops have all moved drives nothing, and goes. Left
# in, it had no flop to judge its delay by, and the balancing below took
# its allowance as unbounded.
set far_emptied 0
dict for {net location} $leaf_driver {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads == 0 && $driver ne "NULL"} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr far_emptied
    }
}
puts [format "cts: %d far flops moved to a nearer leaf of their branch, %d left, farthest now %.1f um, %d emptied leaf buffers removed" \
    $far_moved $far_left [microns $far_worst] $far_emptied]

# A branch with no nearer leaf keeps its far flops: on top_route_17 a gated
# leaf net of the egress 0 spine station spanned 60 um with its buffer at
# the east end, and its west flops broke the clock slew limit at TT (72.6 ps
# against 60 ps, top_signoff_13). The flops of a leaf net that still stand
# over 35 um from its buffer get a sibling leaf buffer of the same cell, on
# the same parent net, at their centre, so that they keep their enable and
# their depth. The balancing below sees it as one more leaf.
set split_count 0
set split_flops 0
set split_worst 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} {
        continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm [flop_clock_pins $net] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    set sibling [place_cell [[$driver getMaster] getName] clkbuf_split_$split_count $cx $cy]
    set sibling_net [odb::dbNet_create $block clknet_split_$split_count]
    $sibling_net setSigType CLOCK
    [$sibling findITerm A] connect $parent
    [$sibling findITerm Y] connect $sibling_net
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        set split_worst [expr {max($split_worst, abs($x - $cx) + abs($y - $cy))}]
        $iterm disconnect
        $iterm connect $sibling_net
    }
    incr split_count
    incr split_flops [llength $far]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts [format "cts: %d sibling leaf buffers for %d far flops, farthest %.1f um from its buffer" \
    $split_count $split_flops [microns $split_worst]]
set register_tree_inputs {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_tree_inputs $iterm
    }
}

# ==============================================================================
# SRAMs onto the register tree
# ==============================================================================

# Leaf nets below a net: those that reach flop clock pins through the tree's
# buffers and inverters, but never through a clock gate, which would gate an
# SRAM on a foreign enable
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        set feeds_flop 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net ne "NULL"} {
                    lappend pending $out_net
                }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set feeds_flop 1
            }
        }
        if {$feeds_flop} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

set leaves [leaf_nets $root_net]
if {[llength $leaves] == 0} {
    error "cts: no leaf net below the root"
}
foreach pin $sram_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_distance inf
    foreach leaf $leaves {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "cts: %s clock on %s, %.1f um from its driver" \
        [[$pin getInst] getName] [$best getName] [microns $best_distance]]
}

# ==============================================================================
# Partition trunk
# ==============================================================================

# The trunk's head stands beside the root on the pin buffer's net and drives a
# wire up to the spine's middle and east and west along it to one branch
# buffer in each column. Each branch buffer drives the clock pins of the partition above and
# the one below it.
$divider_clock connect $root_net
set trunk_head [place_cell BUFx24_ASAP7_75t_L clk_trunk_head [expr {$root_x - [dbu 2.0]}] $foot_y]
set trunk_net  [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$trunk_head findITerm A] connect $spine_net
[$trunk_head findITerm Y] connect $trunk_net
set branches {}
foreach {side branch_x pins} [list west $west_pin_x {u_feed0 u_feed2} east $east_pin_x {u_feed1 u_feed3}] {
    set branch     [place_cell BUFx16f_ASAP7_75t_L clk_branch_$side $branch_x $root_y]
    set branch_net [odb::dbNet_create $block clk_feed_$side]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $trunk_net
    [$branch findITerm Y] connect $branch_net
    foreach name $pins {
        [[$block findInst $name] findITerm clk] connect $branch_net
    }
    lappend branches $branch
}
detailed_placement
foreach inst [concat [list $trunk_head] $branches] {
    $inst setPlacementStatus FIRM
}

# ==============================================================================
# Balance against the partitions' own latency
# ==============================================================================

# The top's flops are delayed to the middle of the partitions' register
# range, which is their clock pin's arrival plus the view's minimum and
# maximum latency.
set ::clock_tree_built 1
read_flow_constraints
propagated_clock_settings
set_wire_rc -clock -layer M5
puts [format "cts: partition latency %.1f ps (slow view)" [view_latency $::env(FEED_LIB_SLOW) max]]

proc clock_arrivals {} {
    estimate_parasitics -placement
    set figures [clock_figures]
    lassign [dict get $figures clk] count mean low high
    lassign [dict get $figures feed] - - feed_low feed_high
    return [list $mean $low $high [expr {($feed_low + $feed_high) / 2.0}]]
}

# Clock nets driven from a net through its buffers, inverters and clock gates
proc clock_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} {
            lappend children $output
        }
    }
    return $children
}

# The delay that every flop below a net can take, in ps, judged by the
# earliest flop. The flops on the net itself are judged by their mean.
proc delay_allowed {net} {
    global target allowed own_flops
    set arrivals {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[string match SDFH* $master]} {
            lappend arrivals [get_property $pin arrival_max_rise]
            lappend pins $pin
            set location [[$iterm getInst] getLocation]
        } elseif {[string match fakeram* $master]} {
            lappend pins $pin
        }
    }
    set value 1e9
    if {[llength $arrivals]} {
        set value [expr {$target - [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set own_flops [$net getName] [list $value $pins $location]
    }
    foreach child [clock_children $net] {
        set value [expr {min($value, [delay_allowed $child])}]
    }
    dict set allowed [$net getName] $value
    return $value
}

# Delay buffers in series ahead of some pins, at a location. The last one
# drives the pins and can be given a stronger cell.
proc delay_pins {pins count location {last_master ""}} {
    global delay_master added
    lassign $location x y
    for {set index 0} {$index < $count} {incr index} {
        set master $delay_master
        if {$index == $count - 1 && $last_master ne ""} {
            set master $last_master
        }
        set name clk_delay_$added
        insert_buffer -buffer_cell $master -load_pins $pins \
            -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
        incr added
    }
}

# A count rounds down unless the next buffer is within 7.5 ps, because a
# late flop adds to the insertion and an early one only to the skew.
proc delay_count {allowance} {
    global delay_step
    # No flop below a net leaves its allowance unbounded, and it takes none.
    if {$allowance >= 1e8} {
        return 0
    }
    return [expr {max(0, int(round($allowance / $delay_step - 0.3)))}]
}

# Delay buffers go ahead of each net's driver, top down, as many as the net
# allows beyond what its parents already took. Flops that share a net with
# later branches get buffers of their own, the last one a leaf buffer's cell
# to keep their clock slew down (BUFx4 gave 113 ps at eleven flops).
proc delay_tree {net taken} {
    global allowed own_flops delay_step
    set children [clock_children $net]
    set count [delay_count [expr {[dict get $allowed [$net getName]] - $taken}]]
    if {$count > 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        delay_pins [get_pins [$driver getName]/$input] $count [$driver getLocation]
    }
    set taken [expr {$taken + $count * $delay_step}]
    if {[llength $children] && [dict exists $own_flops [$net getName]]} {
        lassign [dict get $own_flops [$net getName]] value pins location
        set extra [delay_count [expr {$value - $taken}]]
        if {$extra > 0} {
            delay_pins $pins $extra $location BUFx12_ASAP7_75t_L
        }
    }
    foreach child $children {
        delay_tree $child $taken
    }
}

# Delays start below the root, so that the divider stays early.
#
# The target is the latest top flop, less half a delay step, and not above
# the insertion goal. Aimed at the partitions' mean register arrival, the
# delays left the flops that the tree reaches last (the host merge at the
# east edge, 570 to 588 ps) 140 ps after the earliest delayed ones, and hold
# repair at global route then took 3,100 endpoints and did not finish in an
# hour (top_route_8). Nothing is delayed past a flop that already arrives
# late, and the partitions follow through the trunk below.
set insertion_goal 590.0
set delay_master BUFx4_ASAP7_75t_L
set delay_step   25.0
set added        0
lassign [clock_arrivals] mean low high -
set target [expr {min($high, $insertion_goal) - $delay_step / 2}]
puts [format "cts: delay target %.1f ps, top flops %.1f ps (%.1f to %.1f)" $target $mean $low $high]
set allowed   [dict create]
set own_flops [dict create]
foreach net [clock_children $root_net] {
    delay_allowed $net
}
foreach net [clock_children $root_net] {
    delay_tree $net 0.0
}
puts "cts: $added delay buffers in the register tree"

# What remains is trimmed at the trunk's head or ahead of the register tree.
# Each buffer moves one side by about 25 ps, so the loop stops within 12 ps,
# once the difference changes sign, or where the partitions' latest register
# would pass the insertion goal.
set previous 0.0
for {set round 0} {$round < 40} {incr round} {
    lassign [clock_arrivals] mean low high feed_arrival
    lassign [dict get [clock_figures] feed] - - feed_low feed_high
    set difference [expr {$mean - $feed_arrival}]
    puts [format "cts: balance round %d, top flops %.1f ps (%.1f to %.1f), partition registers %.1f ps (%.1f to %.1f)" \
        $round $mean $low $high $feed_arrival $feed_low $feed_high]
    if {abs($difference) < 12.0 || $difference * $previous < 0} {
        break
    }
    if {$difference > 0 && $feed_high + $delay_step > $insertion_goal} {
        break
    }
    set previous $difference
    if {$difference > 0} {
        set loads [list [$trunk_head getName]/A]
        set location [$trunk_head getLocation]
    } else {
        set loads {}
        foreach iterm $register_tree_inputs {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set location [[[lindex $register_tree_inputs 0] getInst] getLocation]
    }
    set name clk_balance_$added
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $loads] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the name, so the buffer is found as the new
    # driver of the loads.
    set load [lindex [get_pins $loads] 0]
    set buffer [$block findInst [get_name [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects $load] -filter "direction == output"]]]]
    if {$difference <= 0} {
        set register_tree_inputs [list [$buffer findITerm A]]
    }
    incr added
}
detailed_placement

# ==============================================================================
# AXI4-Lite clock
# ==============================================================================

# The slave's flops stand beside the divider and took axil_clk about 100 ps
# before the request registers behind their clock gate, a spread of 101.9 ps
# at SS against 100 (metrics19). The delays above, aimed at the latest
# axil_clk flop, bring the early branches up to it.
proc latest_flop {net} {
    set latest -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    foreach child [clock_children $net] {
        set latest [expr {max($latest, [latest_flop $child])}]
    }
    return $latest
}

proc earliest_flop {net} {
    set earliest 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        }
    }
    foreach child [clock_children $net] {
        set earliest [expr {min($earliest, [earliest_flop $child])}]
    }
    return $earliest
}

estimate_parasitics -placement
set axil_root [[$divider_buffer findITerm Y] getNet]
set axil_latest [latest_flop $axil_root]
set axil_earliest [earliest_flop $axil_root]
if {$axil_latest < 0 || $axil_earliest > 1e8} {
    error "cts: no axil_clk flop found below [$axil_root getName]"
}
set before $added
set target    [expr {$axil_latest - $delay_step / 2}]
set allowed   [dict create]
set own_flops [dict create]
foreach net [clock_children $axil_root] {
    delay_allowed $net
}
foreach net [clock_children $axil_root] {
    delay_tree $net 0.0
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: axil_clk flops %.1f to %.1f ps, %d delay buffers, then %.1f to %.1f ps" \
    $axil_earliest $axil_latest [expr {$added - $before}] [earliest_flop $axil_root] [latest_flop $axil_root]]

# ==============================================================================
# SRAM clock lead
# ==============================================================================

# The SRAM inputs need 50 ps of hold, and with the SRAMs on their leaf the
# tree stage left 365 of its 1,229 hold misses on their data inputs (worst
# -34.0 ps, top_trial_11). As in the partition, each SRAM clock is brought to
# between 30 and 45 ps ahead of the top flops' mean: a buffer of its own
# drives the pin, and its input moves up the leaf's buffer chain, so that the
# SRAM's pin load stays off the chain (hung on it directly, it made the
# chain's later flops 40 ps late, top_trial_12). Delay buffers beside the pin
# make up a lead beyond 45 ps. A point is taken only if its driver stands
# within 40 um of the pin, so that no SRAM hangs on a long tree net. The read
# data keeps a cycle less 45 ps.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
estimate_parasitics -placement
lassign [clock_arrivals] mean - - -
foreach pin $sram_pins {
    set inst_name [[$pin getInst] getName]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name clk_sram_$added
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $inst_name/clk] \
        -location [list [microns $pin_x] [microns $pin_y]] -buffer_name $name -net_name ${name}_net
    incr added
    set own [net_driver [$pin getNet]]
    set own_input [$own findITerm A]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    set steps 0
    while {$arrival > $mean - 30.0 && $steps < 12} {
        set driver [net_driver [$own_input getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        set up_driver [net_driver $upstream]
        if {$up_driver eq "NULL"} {
            break
        }
        lassign [$up_driver getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > [dbu 40.0]} {
            break
        }
        $own_input disconnect
        $own_input connect $upstream
        incr steps
        estimate_parasitics -placement
        set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    }
    set added_here 0
    while {$arrival < $mean - 45.0 && $added_here < 6} {
        set name clk_sram_delay_$added
        insert_buffer -buffer_cell $delay_master -load_pins [get_pins $inst_name/clk] \
            -location [list [microns $pin_x] [microns $pin_y]] -buffer_name $name -net_name ${name}_net
        incr added
        incr added_here
        estimate_parasitics -placement
        set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    }
    puts [format "cts: %s clock at %.1f ps, top flops' mean %.1f ps, %d levels up, %d delay buffers" \
        $inst_name $arrival $mean $steps $added_here]
}
detailed_placement

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
# The kit's hold buffers are barred with the other small cells, but they
# take about half as many cells per fix on the scan paths.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
# The tree balances at SS with delay buffers, which lose half their delay at
# FF, while branches of long wires keep theirs, so registers fed from both
# kinds miss hold at FF (a spine station's two gates, 100 ps apart at FF and
# level at SS). Capped at a tenth of the cells, hold repair stopped at
# -56.0 ps with a TNS of -13,962 ps on the placement of top_trial13; with 30%
# it met hold (+8.1 ps) with 7,672 buffers, and setup stayed at +14.8 ps.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 30} message]} {
    puts "cts: hold repair stopped, $message"
}
set_dont_use $::env(TOP_PLACE_DONT_USE)
detailed_placement
optimize_mirroring
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================

puts "cts: $added clock delay buffers"
estimate_parasitics -placement
report_clock_figures cts
report_clock_skew -digits 1 > $report_dir/cts.skew.rpt
report_clock_latency -digits 1 > $report_dir/cts.latency.rpt
report_stage_timing cts
report_stage_area cts

global_connect
write_db $::env(TOP_ODB)
