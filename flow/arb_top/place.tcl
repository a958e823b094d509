# ------------------------------------------------------------------------------
# place.tcl : top-level placement around the partitions
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/setup.tcl
load_stage $::env(TOP_PDN)
read_flow_constraints
set block [ord::get_db_block]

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

# Synthesis buffers are replaced by placement-aware repair below, except
# those between logic and a port. One register drives both axil_bresp[1] and
# axil_rresp[1], and a tie drives several constant outputs: without their
# buffers those ports end on one net, which later repair turned into a loop
# with two drivers (top_route_2). remove_buffers gets its list spelled out,
# since with none it strips every buffer, the clock tree's too.
proc on_port {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}
set removable {}
set port_buffers 0
foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    if {[on_port [$inst findITerm A]] || [on_port [$inst findITerm Y]]} {
        incr port_buffers
        continue
    }
    lappend removable [$inst getName]
}
puts "place: [llength $removable] synthesis buffers removed, $port_buffers kept on ports"
if {[llength $removable] > 0} {
    remove_buffers {*}$removable
}
foreach net [$block getNets] {
    set outputs 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$outputs > 1} {
        error "place: [$net getName] drives $outputs output ports"
    }
}

# Every input but the clocks gets a buffer at its pin, so that no port meets
# logic directly and repair sizes what the long spine nets need. Without it,
# 89 inputs drove logic unbuffered and 134 pins broke the slew limit at SS,
# most of them on the AXI4-Lite address and data (top_signoff_2).
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

# Every output that logic, a flop or a partition pin drives straight gets a
# buffer too. The partition's output driver took 660 ps into the 79 fF of the
# wire to its port in top_route_4, and the host data outputs, which the read
# pointer's multiplexers drive, had none (top_signoff_8). Tie cells drive the
# constant outputs, which never switch.
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set output_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {} || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set buffer   [odb::dbInst_create $block $output_master "output_buffer_$output_buffers"]
    set pin_net  [odb::dbNet_create $block "output_buffer_net_$output_buffers"]

    # Loads inside the top stay on the driver's side of the buffer.
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $pin_net
    }
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    incr output_buffers
}
puts "place: $output_buffers outputs buffered"

# Synthesis leaves one tie cell for every clock gate's SE across the spine,
# and repair_design does not buffer tie nets. Each load gets its own.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ==============================================================================
# Global placement
# ==============================================================================

# Global placement leaves some cells over the partitions, mostly those on the
# south pins' nets, and repair puts buffers along those nets. The legalizer
# takes each to the nearest free row, which was up to 160 um away. They are
# moved into the spine at the same x instead, since no row lies above or below
# a partition.
set column_x0  [[$block getCoreArea] xMax]
set column_x1  [[$block getCoreArea] xMin]
set spine_y0   [[$block getCoreArea] yMin]
set spine_y1   [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "arb_feed"} {
        continue
    }
    set box [$inst getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin])}]
    set column_x1 [expr {max($column_x1, [$box xMax])}]
    if {[$inst getOrient] eq "MX"} {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
}
set spine_halo [ord::microns_to_dbu 2.0]

# The channel between the south partitions has rows all the way up. Its
# foot, below the south pins' blockage, is for those pins' buffers, and the
# rest opens to repair's buffers after global placement. Its bounds come
# from the partitions and the floorplan's blockage.
set channel_x0 [[$block getCoreArea] xMin]
set channel_x1 [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "arb_feed" || [$inst getOrient] ne "MX"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == $column_x0} {
        set channel_x0 [$box xMax]
    } else {
        set channel_x1 [$box xMin]
    }
}
set channel_blockage NULL
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box xMin] - $channel_x0) < 10 && abs([$box xMax] - $channel_x1) < 10 &&
        abs([$box yMax] - $spine_y0) < 10} {
        set channel_blockage $blockage
    }
}
if {$channel_x1 <= $channel_x0 || $channel_blockage eq "NULL"} {
    error "place: no blockage found over the south channel"
}
set foot_y1 [[$channel_blockage getBBox] yMin]
set channel_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $foot_y1 &&
        [$box yMax] <= $spine_y0} {
        incr channel_rows
    }
}
if {$foot_y1 <= [[$block getCoreArea] yMin] || $channel_rows == 0} {
    error "place: no rows found in the south channel above its foot"
}
puts [format "place: channel %.3f to %.3f um wide, foot %.3f um high, %d rows above it" \
    [ord::dbu_to_microns $channel_x0] [ord::dbu_to_microns $channel_x1] \
    [ord::dbu_to_microns [expr {$foot_y1 - [[$block getCoreArea] yMin]}]] $channel_rows]

# A cell over a partition goes into the spine at the same x. A port's own
# buffer that lies below the top of the channel's foot rows goes into the
# foot instead, or stays there. Such a buffer is the only cell on its port's
# net. Moved to the spine, the south ports' buffers
# left each port to drive 165 um of wire itself, and 66 pins broke the slew
# limit at SS (top_signoff_3). Any other cell in the foot goes to the spine,
# since flops placed there drew an axil_clk leaf net down the channel,
# where the clock's repair could not buffer it (RSZ-3006).
proc on_signal_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
            [llength [$net getBTerms]] > 0 && [llength [$net getITerms]] == 1} {
            return 1
        }
    }
    return 0
}
proc move_to_spine {} {
    global block column_x0 column_x1 spine_y0 spine_y1 spine_halo
    global channel_x0 channel_x1 foot_y1 channel_open
    set moved 0
    set footed 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        if {$x < $column_x0 || $x > $column_x1} {
            continue
        }
        # Once the channel is open, repair's buffers and inverters in it
        # stay: they are the south nets' repeaters.
        if {$channel_open && $x >= $channel_x0 && $x + $width <= $channel_x1 &&
            $y >= $foot_y1 && $y + $height <= $spine_y0 &&
            [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr kept
            continue
        }
        if {$y + $height <= $foot_y1 && [on_signal_port $inst]} {
            set foot_x [expr {min(max($x, $channel_x0), $channel_x1 - $width)}]
            if {$foot_x != $x} {
                $inst setLocation $foot_x $y
                incr footed
            }
            continue
        }
        set low  [expr {$spine_y0 + $spine_halo}]
        set high [expr {$spine_y1 - $spine_halo - $height}]
        if {$y < $low || $y > $high} {
            $inst setLocation $x [expr {min(max($y, $low), $high)}]
            incr moved
        }
    }
    puts "place: $moved cells moved into the spine, $footed into the channel's foot, $kept repeaters kept in the channel"
}
set channel_open 0

# The placer's timing mode is left off. Its trial rebuffering stopped on this
# netlist twice, once on an assertion in the required-time search and once on
# RSZ-2008 at a long-wire buffer, so timing is repaired after placement. The
# routability mode is left off too: the top's own cells fill 14% of its free
# area, and a trial global route of a placement made with it had no overflow.
global_placement \
    -density        0.60 \
    -pad_left       1 \
    -pad_right      1

# Input buffers go to their ports, so that the long wire lies behind them.
# The placer had drawn them toward their loads, and the undriven port wires
# broke the slew limit by up to 208 ps (top_route_4).
set core [$block getCoreArea]
set moved_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match input* [$inst getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved_inputs
}
puts "place: $moved_inputs input buffers moved to their ports"
move_to_spine

# The south inputs' buffers stand at the channel's foot and drive some 165 um
# of channel wire up to the spine. A BUFx4 gave 509 ps of slew at the spine
# end (top_signoff_5), so these take a BUFx8. The 128 BUFx16f that the wire
# would want do not fit the foot's 239 um of rows beside the output buffers
# (DPL-0036).
set die_y0 [[$block getDieArea] yMin]
set south_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set south_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    if {[[$bterm getBBox] yMin] != $die_y0 || [$bterm getName] eq "clk"} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
        $inst swapMaster $south_master
        incr south_inputs
    }
}
puts "place: $south_inputs south input buffers sized to BUFx8"

# ==============================================================================
# Scan chains
# ==============================================================================

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# ==============================================================================
# Repair and legalization
# ==============================================================================

# Slew repair chains buffers in series along a wide net. The host merge's
# skid valid, which selects every lane's 128 bits, came out 13 buffers deep
# and 320 ps late, so setup repair follows to rebuild such nets as trees.
# The channel opens to repair: its rows above the foot take the south nets'
# repeaters, and the legalizer may put the later stages' buffers there too.
odb::dbBlockage_destroy $channel_blockage
set channel_open 1

estimate_parasitics -placement
repair_design
move_to_spine
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
move_to_spine

detailed_placement
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================

estimate_parasitics -placement
report_stage_timing place
report_stage_area place
report_design_area

global_connect
write_db $::env(TOP_ODB)
