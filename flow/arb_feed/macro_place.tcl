# ------------------------------------------------------------------------------
# macro_place.tcl : SRAM row along the north edge
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Line of each SRAM
# ==============================================================================

source flow/common/macro_line.tcl

set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch $master {
    fakeram_256x128 { set kind bank }
    fakeram_256x64  { set kind queue }
    default         { error "macro_place: unexpected macro $master" }
  }
  dict lappend groups [macro_line $inst]_$kind $inst
}

foreach {group count} {a_bank 2 a_queue 1 b_queue 1 b_bank 2} {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] != $count} {
    error "macro_place: expected $count macros in $group"
  }
}

# ==============================================================================
# Row order and orientation
# ==============================================================================

# West to east: line A banks, line A queue, line B queue, line B banks. Every
# pin sits on the macro's west edge in R0, so MY and R0 alternate and each pair
# faces one logic channel. The two queues share the middle channel, beside the
# arbiter.
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set row [concat \
  [by_name [dict get $groups a_bank]] \
  [dict get $groups a_queue] \
  [dict get $groups b_queue] \
  [by_name [dict get $groups b_bank]]]
set orientations {MY R0 MY R0 MY R0}

# ==============================================================================
# Positions
# ==============================================================================

# Pairs without facing pins abut. The width left over is split into the three
# pin channels, and the macro after each channel starts on the site grid. The
# tops line up under the north core edge, with every bottom on the 48 nm grid
# of M4, so that the M4 pins of every macro are on track.
set halo       2.0
set site_width 0.054
set m4_pitch   0.048

set core       [$block getCoreArea]
set core_xl    [expr {double([$core xMin]) / $dbu}]
set core_xh    [expr {double([$core xMax]) / $dbu}]
set core_yl    [expr {double([$core yMin]) / $dbu}]
set core_yh    [expr {double([$core yMax]) / $dbu}]

set macro_width 0.0
foreach inst $row {
  set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set channel [expr {floor(($core_xh - $core_xl - $macro_width) / 3 / $site_width) * $site_width}]
if {$channel < 10.0} {
  error "macro_place: pin channels of $channel um are below 10 um"
}

proc on_grid {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
set top [expr {$core_yl + floor(($core_yh - $core_yl) / $m4_pitch) * $m4_pitch}]

set x $core_xl
foreach inst $row orientation $orientations {
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y      [expr {$top - $height}]
  if {$orientation eq "R0"} {
    set x [on_grid $x $core_xl $site_width]
    set next_x [expr {$x + $width}]
  } else {
    set next_x [on_grid [expr {$x + $width + $channel}] $core_xl $site_width]
  }
  # The last macro ends on the east core edge.
  if {$inst eq [lindex $row end]} {
    set x [expr {$core_xh - $width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
  set x $next_x
}

# Keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

set report [open $report_dir/macro_place.rpt w]
puts $report [format "pin channels %.3f um, halo %.1f um" $channel $halo]
foreach inst $row {
  set box [$inst getBBox]
  puts $report [format "%-28s %-16s %-3s %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

save_stage macro_place
