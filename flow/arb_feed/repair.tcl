# ------------------------------------------------------------------------------
# repair.tcl : timing repair on the clock tree and the scan chains
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage scan_stitch

# ==============================================================================
# Repair
# ==============================================================================

# Port budgets follow the propagated clock once the SDC is read again.
set ::clock_tree_built 1
read_timing_setup
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# ==============================================================================
# Delay chains of the tree
# ==============================================================================

# The tree builder balances each branch with chains of delay buffers, sized
# for the latest gated branch. Measured after the scan stitch, the chain in
# front of the ungated registers put its 864 flops 19 ps after the mean of
# all flops and its far leaf 45 ps after it, where the port registers sit
# (feed_route_7), and the lone buffer of another chain was the worst spot of
# the VDD drop (feed_signoff_7). A chain loses its first buffer, about 22 ps,
# while the flops below it arrive more than 12 ps after the mean, the largest
# such branch first. Branches with an SRAM keep their chains, which set the
# SRAMs' lead on the flops in the tree stage.
proc flop_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set arrivals [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Flop arrivals below a net, through buffers and clock gates, and whether an
# SRAM clock is among them
proc branch_arrivals {net arrivals} {
  set found {}
  set sram 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match fakeram* $master]} {
        set sram 1
      } else {
        set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $arrivals $name]} {
          lappend found [dict get $arrivals $name]
        }
      }
    }
  }
  return [list $found $sram]
}

# The first buffer of each chain, with the net at the chain's end
proc chain_heads {block} {
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match delaybuf* [$driver getName]]} {
      continue
    }
    set last $inst
    while {1} {
      set loads {}
      foreach iterm [[[$last findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match delaybuf* [[lindex $loads 0] getName]]} {
        set last [lindex $loads 0]
      } else {
        break
      }
    }
    lappend heads [list $inst [[$last findITerm Y] getNet]]
  }
  return $heads
}

set block [ord::get_db_block]
set bypassed 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals [flop_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best NULL
  set best_count 0
  foreach head [chain_heads $block] {
    lassign $head inst end_net
    lassign [branch_arrivals $end_net $arrivals] found sram
    set count [llength $found]
    if {$sram || $count == 0} {
      continue
    }
    set branch_mean [expr {[tcl::mathop::+ {*}$found] / $count}]
    if {$branch_mean > $mean + 12.0 && $count > $best_count} {
      set best $inst
      set best_count $count
      set best_mean $branch_mean
    }
  }
  if {$best eq "NULL"} {
    break
  }
  set input_net  [[$best findITerm A] getNet]
  set output_net [[$best findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts [format "repair: delay buffer %s bypassed, %d flops at %.1f ps against a mean of %.1f ps" \
    [$best getName] $best_count $best_mean $mean]
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output_net
  incr bypassed
}
estimate_parasitics -placement
set arrivals [flop_arrivals]
puts [format "repair: %d delay buffers bypassed, flop mean %.1f ps" $bypassed \
  [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]]
report_clock_skew -digits 1

repair_clock_nets

# ==============================================================================
# Clock buffer spacing
# ==============================================================================

# The tree builder stacks the BUFx24 of successive levels within a micron of
# each other, over one to three rows. Two such buffers 0.4 um apart were the
# worst VDD drop, 0.50086% against 0.5% (feed_signoff_8). With one of them 1 um
# away the spot read 0.46%, and with 2 um the worst was 0.42% elsewhere. Each
# clock buffer is therefore kept 2.5 um in x from the others within two rows.
# Taken from left to right, a buffer moves by the least amount that clears the
# buffers already taken: along its row by up to 12 um, or four or eight rows
# up or down (an even count keeps its orientation), and never into an SRAM's
# halo. Applied to the routed feed_route_7 database, this moved 947 of 1,368
# buffers and the worst VDD drop read 0.40% (placement only, not routed).
# A move away from the centre of the buffer's loads costs twice its length
# more. Without that, a leaf BUFx24 went 12 um further from its flops, and
# their clock pins read 75.7 ps of slew at TT against 60 (release_build_3).
proc clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc load_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc macro_keepouts {block} {
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  return $keepouts
}

proc clock_buffer_clear {row xmin xmax taken gap} {
  for {set near [expr {$row - 2}]} {$near <= $row + 2} {incr near} {
    if {![dict exists $taken $near]} {
      continue
    }
    foreach span [dict get $taken $near] {
      lassign $span other_min other_max
      if {$xmin < $other_max + $gap && $xmax > $other_min - $gap} {
        return 0
      }
    }
  }
  return 1
}

proc clock_buffer_inside {xmin ymin xmax ymax core keepouts} {
  if {$xmin < [$core xMin] || $xmax > [$core xMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$xmin < $kx1 && $xmax > $kx0 && $ymin < $ky1 && $ymax > $ky0} {
      return 0
    }
  }
  return 1
}

proc clock_buffer_crowding {block core row_height gap} {
  set taken [dict create]
  set crowded 0
  set buffers {}
  foreach inst [clock_buffers $block] {
    lappend buffers [list [[$inst getBBox] xMin] $inst]
  }
  foreach entry [lsort -integer -index 0 $buffers] {
    set box [[lindex $entry 1] getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    if {![clock_buffer_clear $row [$box xMin] [$box xMax] $taken $gap]} {
      incr crowded
    }
    dict lappend taken $row [list [$box xMin] [$box xMax]]
  }
  return $crowded
}

set clock_gap       2500
set clock_max_shift 12000
set clock_step      216
set row_height      [[lindex [$block getRows] 0] getBBox]
set row_height      [expr {[$row_height yMax] - [$row_height yMin]}]
set core            [$block getCoreArea]
set keepouts        [macro_keepouts $block]
set taken           [dict create]
set moved           0
set uncleared       0
set buffers         {}
foreach inst [clock_buffers $block] {
  lappend buffers [list [[$inst getBBox] xMin] $inst]
}
set buffers [lsort -integer -index 0 $buffers]

foreach entry $buffers {
  set inst  [lindex $entry 1]
  set box   [$inst getBBox]
  set left  [$box xMin]
  set width [expr {[$box xMax] - $left}]
  set row   [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set centre [load_centre $inst]
  set best  NULL
  foreach rows {0 -4 4 -8 8} {
    set ymin [expr {[$box yMin] + $rows * $row_height}]
    set ymax [expr {$ymin + $row_height}]
    if {$ymin < [$core yMin] || $ymax > [$core yMax]} {
      continue
    }
    for {set shift 0} {$shift <= $clock_max_shift} {incr shift $clock_step} {
      set base [expr {$shift + abs($rows) * $row_height * 2}]
      if {$best ne "NULL" && $base >= [lindex $best 0]} {
        break
      }
      foreach offset [lsort -unique [list $shift [expr {-$shift}]]] {
        set xmin [expr {$left + $offset}]
        set xmax [expr {$xmin + $width}]
        if {[clock_buffer_inside $xmin $ymin $xmax $ymax $core $keepouts] &&
            [clock_buffer_clear [expr {$row + $rows}] $xmin $xmax $taken $clock_gap]} {
          set cost $base
          if {[llength $centre]} {
            lassign $centre centre_x centre_y
            set before [expr {abs(($left + $width / 2) - $centre_x) + abs(([$box yMin] + $row_height / 2) - $centre_y)}]
            set after  [expr {abs(($xmin + $width / 2) - $centre_x) + abs(($ymin + $row_height / 2) - $centre_y)}]
            set cost   [expr {$cost + 2 * max(0, $after - $before)}]
          }
          if {$best eq "NULL" || $cost < [lindex $best 0]} {
            set best [list $cost $offset $rows]
          }
        }
      }
    }
  }
  if {$best eq "NULL"} {
    incr uncleared
    set best {0 0 0}
  }
  lassign $best - offset rows
  if {$offset != 0 || $rows != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $offset}] [expr {$y + $rows * $row_height}]
    incr moved
  }
  dict lappend taken [expr {$row + $rows}] [list [expr {$left + $offset}] [expr {$left + $offset + $width}]]
}
puts [format "repair: %d of %d clock buffers moved apart, %d left closer than %.1f um" \
  $moved [llength $buffers] $uncleared [expr {$clock_gap / 1000.0}]]
detailed_placement
puts [format "repair: %d clock buffers closer than %.1f um to another after legalization" \
  [clock_buffer_crowding $block $core $row_height $clock_gap] [expr {$clock_gap / 1000.0}]]

# Placement's buffering left single buffers with up to 118 loads packed in a
# few microns. The router joins such pins in chains on M1 and M2, whose
# resistance put 112 ps of wire delay and a 0.34 ns slew at FF behind a
# BUFx24 whose own output slew was 19 ps (feed_signoff_6); the estimates of
# global route do not show it. A fanout bound splits these nets before routing.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Hold buffers on the high-fanout input nets can leave slow edges behind.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $report_dir/repair.latency.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_timing repair
puts [format "timing repair: hold wns %.1f ps (fast)" [sta::worst_slack -min -scene fast]]

global_connect
check_macros
check_supplies 1
check_constrained
save_stage repair
