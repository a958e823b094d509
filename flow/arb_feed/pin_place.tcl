# ------------------------------------------------------------------------------
# pin_place.tcl : signal pins on the south edge in the committed order
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage macro_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Pin order
# ==============================================================================

set order {}
set file [open flow/arb_feed/pin_order.txt]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $file

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
if {[lsort $order] ne [lsort $signal_pins]} {
  error "pin_place: the pin order does not list every signal pin exactly once"
}

# ==============================================================================
# Positions
# ==============================================================================

# clk sits on the M5 track nearest the middle of the edge, so that all four
# placements put it at the same distance from the spine's clock trunk. The
# pitch is the widest whole number of M5 tracks that keeps every pin 2 um
# from the corners.
set m5_offset 0.012
set m5_pitch  0.048
set corner    2.0

set die      [$block getDieArea]
set die_xl   [expr {double([$die xMin]) / $dbu}]
set die_xh   [expr {double([$die xMax]) / $dbu}]
set die_yl   [expr {double([$die yMin]) / $dbu}]
set middle   [expr {$m5_offset + round(($die_xl + $die_xh) / 2 / $m5_pitch) * $m5_pitch}]

set clock_index [lsearch -exact $order clk]
set pins_west   $clock_index
set pins_east   [expr {[llength $order] - 1 - $clock_index}]
set room        [expr {min($middle - $die_xl, $die_xh - $middle) - $corner}]
set tracks      [expr {int(floor($room / max($pins_west, $pins_east) / $m5_pitch))}]
if {$tracks < 1} {
  error "pin_place: [llength $order] pins do not fit the south edge"
}
set pitch [expr {$tracks * $m5_pitch}]

foreach name $order {
  set index [lsearch -exact $order $name]
  set x [expr {$middle + ($index - $clock_index) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_yl + 0.144}]] \
    -pin_size {0.024 0.288} -force_to_die_boundary
}

set report [open $report_dir/pin_place.rpt w]
puts $report [format "pins %d, pitch %.3f um, clk at %.3f um" [llength $order] $pitch $middle]
close $report

save_stage pin_place
