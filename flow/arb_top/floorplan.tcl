# ------------------------------------------------------------------------------
# floorplan.tcl : top-level die, partitions, SRAMs and pins
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(FEED_LIB_SLOW)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# ==============================================================================
# Die size
# ==============================================================================

set feed_master [$db findMaster arb_feed]
set fifo_master [$db findMaster fakeram_256x128]
set feed_width  [microns [$feed_master getWidth]]
set feed_height [microns [$feed_master getHeight]]
set fifo_width  [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]

# Sizes in um. The margin is a whole number of rows and sites.
set site_width   0.054
set row_height   0.270
set margin       2.160
set spine_min    45.0
set channel_max  10.0
set fifo_gap     0.540
set strip_gap    2.0
set merge_band   20.0
set macro_halo   2.0

# The partition's signal pins stand on its own M5 tracks, so an east
# partition lies on the top's tracks only at a whole number of M5 pitches
# from the west one. The channel is the widest such gap up to its limit.
set m5_pitch 0.048
set channel  [expr {floor(($margin + $feed_width + $channel_max) / $m5_pitch + 1e-6) * $m5_pitch
                    - $margin - $feed_width}]

set core_width  [expr {2 * $feed_width + $channel + $strip_gap + $fifo_width + $merge_band}]
set core_height [expr {max(2 * $feed_height + $spine_min, 4 * $fifo_height + 3 * $fifo_gap)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set west_x    $core_x0
set east_x    [expr {$core_x0 + $feed_width + $channel}]
set north_y   [expr {$core_y1 - $feed_height}]
set south_y   $core_y0
set spine_y0  [expr {$core_y0 + $feed_height}]
set spine_y1  $north_y
set channel_x [expr {$core_x0 + $feed_width + $channel / 2}]

puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_width $die_height $feed_width $feed_height [expr {$spine_y1 - $spine_y0}] $channel]

# ==============================================================================
# Partitions
# ==============================================================================

# The south row is mirrored, so every partition's pin edge faces the spine.
set feed_places {
    u_feed0 west north R0
    u_feed1 east north R0
    u_feed2 west south MX
    u_feed3 east south MX
}
set feeds [instances_of arb_feed]
if {[llength $feeds] != 4} {
    error "expected four arb_feed instances, found [llength $feeds]"
}
foreach {name column row orientation} $feed_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "arb_feed"} {
        error "partition $name not found"
    }
    place_macro -macro_name $name -orientation $orientation \
        -location [list [set ${column}_x] [set ${row}_y]]

    # place_macro snaps a block onto the tracks of its pins, which would
    # change the channel and the spine.
    set box [$inst getBBox]
    set shift [expr {abs([microns [$box xMin]] - [set ${column}_x]) + abs([microns [$box yMin]] - [set ${row}_y])}]
    if {$shift > 0.0005} {
        error [format "partition %s moved %.3f um off its place" $name $shift]
    }
}

# Every signal pin of every placement must be centred on an M5 track.
set m5_offset [ord::microns_to_dbu 0.012]
set m5_step   [ord::microns_to_dbu $m5_pitch]
foreach inst $feeds {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {(([$box xMin] + [$box xMax]) / 2 - $m5_offset) % $m5_step != 0} {
            error "pin [$inst getName]/[[$iterm getMTerm] getName] is off the M5 tracks"
        }
    }
}

# ==============================================================================
# Staging FIFOs
# ==============================================================================

# One column in the east strip, feed 0 at the top, pins facing the merge
set fifos [instances_of fakeram_256x128]
if {[llength $fifos] != 4} {
    error "expected four staging FIFO SRAMs, found [llength $fifos]"
}
set fifo_x     [expr {$core_x0 + 2 * $feed_width + $channel + $strip_gap}]
set fifo_stack [expr {4 * $fifo_height + 3 * $fifo_gap}]
set fifo_top   [expr {($core_y0 + $core_y1 + $fifo_stack) / 2}]
set lane_spans {}
foreach inst $fifos {
    set y [expr {$fifo_top - $fifo_height}]
    place_macro -macro_name [$inst getName] -orientation MY -location [list $fifo_x $y]
    lappend lane_spans [list $y [expr {$y + $fifo_height}]]
    set fifo_top [expr {$y - $fifo_gap}]
}

# ==============================================================================
# Gap log
# ==============================================================================

# The gap log SRAM blocks M1 to M4 across most of the spine, so it stands
# just east of the west line pins, where only the east feeds' lines pass.
set line_pin_end 0.0
foreach mterm [$feed_master getMTerms] {
    if {[string match line_* [$mterm getName]]} {
        set line_pin_end [expr {max($line_pin_end, [microns [[$mterm getBBox] xMax]])}]
    }
}
set logs [instances_of fakeram7_256x32]
if {[llength $logs] != 1} {
    error "expected one gap log SRAM, found [llength $logs]"
}
set log_inst   [lindex $logs 0]
set log_height [microns [[$log_inst getMaster] getHeight]]
set log_x      [expr {$west_x + $line_pin_end + 4 * $macro_halo}]
set log_y      [expr {($spine_y0 + $spine_y1 - $log_height) / 2}]
place_macro -macro_name [$log_inst getName] -orientation MY -location [list $log_x $log_y]

# ==============================================================================
# Rows and taps
# ==============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME)

# The channel between the north partitions is kept plain. tapcell cuts the
# rows again and leaves short pieces there beside the spine, so its rows and
# their taps are removed once the taps are in. The channel between the south
# partitions keeps its rows: the south ports' nets run 165 um up it to the
# spine, and with rows only at its foot their repair found no place for a
# repeater or a hold buffer, so 46 pins broke the slew limit at SS and the
# AXI4-Lite inputs missed hold in shift by 41.3 ps (top_signoff_9), where the
# legalizer refused the hold buffers by the ports (DPL-0036). A port's drive
# up the bare channel had cost the clock 125 ps and broken the slew limit on
# the AXI4-Lite inputs before (top_signoff_3). The foot's 24 rows hold the
# ports' own buffers, and the rows above them are blocked for global
# placement here and opened for repair in the placement stage.
set foot_count 24
set channel_x0 [ord::microns_to_dbu [expr {$west_x + $feed_width}]]
set channel_x1 [ord::microns_to_dbu $east_x]
set foot_rows  [expr {$core_y0 + $foot_count * $row_height}]
set north_y0   [ord::microns_to_dbu [expr {($spine_y0 + $spine_y1) / 2}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) &&
        [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $north_y0} {
        odb::dbInst_destroy $inst
    }
}
set south_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
        if {[$box yMin] >= $north_y0} {
            odb::dbRow_destroy $row
        } else {
            incr south_rows
        }
    }
}
if {$south_rows < 500} {
    error "floorplan: the south channel has $south_rows rows, expected over 500"
}
puts "floorplan: $south_rows rows in the south channel"

# Global placement ignores missing rows, and cells that it leaves in the
# channel were legalized up to 160 um away. Hard blockages keep them out:
# the north one for good, the south one above the foot until the placement
# stage's repair.
foreach {y0 y1} [list $foot_rows $spine_y0 $spine_y1 $core_y1] {
    odb::dbBlockage_create $block $channel_x0 [ord::microns_to_dbu $y0] \
        $channel_x1 [ord::microns_to_dbu $y1]
}

# ==============================================================================
# Pins
# ==============================================================================

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# West: lines at the height of the spine, north feeds above south feeds
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_middle $spine_y1] \
    -pin_names [port_names {line0_* line1_*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_y0 $spine_middle] \
    -pin_names [port_names {line2_* line3_*}]

# East: each host lane beside its staging FIFO, handshake at the spine
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $lane_spans $lane] y0 y1
    set data_pins {}
    set keep_pins {}
    for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
        lappend data_pins "host_tdata\[$bit\]"
    }
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend keep_pins "host_tkeep\[$bit\]"
    }
    set_io_pin_constraint -region [format "right:%.3f-%.3f" $y0 $y1] \
        -pin_names [concat $data_pins $keep_pins]

    # A lane's keep bits come from one register, so they stand together.
    set_io_pin_constraint -group -order -pin_names $keep_pins
}
set_io_pin_constraint -region [format "right:%.3f-%.3f" $spine_y0 $spine_y1] \
    -pin_names {host_tvalid host_tready}

# South: control, timestamp, clock, resets and scan below the channel, on M7
set south_names [port_names {axil_* ts_value* rst_n scan_*}]
set south_pitch [expr {2 * 0.064}]
set south_half  [expr {0.65 * ([llength $south_names] + 1) * $south_pitch}]
set_io_pin_constraint -pin_names $south_names -region [format "bottom:%.3f-%.3f" \
    [expr {$channel_x - $south_half}] [expr {$channel_x + $south_half}]]

# The clock pin lies on the channel's centre line, below the clock root.
place_pin -pin_name clk -layer M7 -pin_size {0.032 0.400} -force_to_die_boundary \
    -location [list [expr {round(($channel_x - 0.016) / 0.064) * 0.064 + 0.016}] 0.200]

place_pins \
    -hor_layers        {M4 M6} \
    -ver_layers        {M7} \
    -min_distance      2 \
    -min_distance_in_tracks \
    -corner_avoidance  [expr {2 * $margin}]

# ==============================================================================
# Routing layers
# ==============================================================================

# Signals and clocks route up to M7. M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# ==============================================================================
# Checks and database
# ==============================================================================

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] is not fixed"
    }
}
report_design_area

write_db $::env(TOP_ODB)
