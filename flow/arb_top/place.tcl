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
set block      [ord::get_db_block]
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

proc move_to_spine {} {
    global block column_x0 column_x1 spine_y0 spine_y1 spine_halo
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        if {$x < $column_x0 || $x > $column_x1} {
            continue
        }
        set low  [expr {$spine_y0 + $spine_halo}]
        set high [expr {$spine_y1 - $spine_halo - $height}]
        if {$y < $low || $y > $high} {
            $inst setLocation $x [expr {min(max($y, $low), $high)}]
            incr moved
        }
    }
    puts "place: $moved cells moved into the spine"
}

set_dont_use $::env(TOP_PLACE_DONT_USE)
global_placement \
    -density        0.60 \
    -pad_left       1 \
    -pad_right      1 \
    -timing_driven
move_to_spine

# ==============================================================================
# Repair and legalization
# ==============================================================================

estimate_parasitics -placement
repair_design
move_to_spine

detailed_placement
check_placement -verbose

# ==============================================================================
# Reports and database
# ==============================================================================

set report_dir [file dirname $::env(TOP_ODB)]/reports
file mkdir $report_dir

# The top's own area is the core less every partition and SRAM.
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set own_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set own_area [expr {$own_area - $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set file [open $report_dir/place.rpt w]
puts $file [format "die          %.3f x %.3f um" [ord::dbu_to_microns [[$block getDieArea] dx]] \
    [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $file [format "own area     %.1f um2" $own_area]
puts $file [format "cells        %.1f um2" $cell_area]
puts $file [format "utilization  %.2f %%" [expr {100.0 * $cell_area / $own_area}]]
puts $file [format "wns          %.1f ps" $wns]
puts $file [format "tns          %.1f ps" $tns]
close $file
puts [format "place: utilization %.2f %%, wns %.1f ps, tns %.1f ps" \
    [expr {100.0 * $cell_area / $own_area}] $wns $tns]

report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place.drv.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place.timing.rpt
report_design_area

write_db $::env(TOP_ODB)
