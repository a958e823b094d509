# ------------------------------------------------------------------------------
# flow_checks.tcl : stops a stage on a setup fault
# ------------------------------------------------------------------------------

# SDC read with every unmatched object name made fatal
proc read_sdc_strictly {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "flow_checks: $file: $message"
  }
  set unmatched [regexp -all -line -inline {^.*not found.*$} $text]
  if {[llength $unmatched] > 0} {
    error "flow_checks: $file matches nothing for [llength $unmatched] names, first: [lindex $unmatched 0]"
  }
}

# Endpoints without a constraint, inputs without a delay and outputs without
# a required time. check_setup leaves out unconstrained output ports, so those
# are found by an infinite slack on a path that exists. Outputs held constant
# (scan outputs before stitching, unit bits above NUM_UNITS) have no path.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay
  set text [sta::redirect_string_end]
  set faults {}
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    lappend faults "$count unconstrained endpoints"
  }
  if {[regexp {There (?:is|are) (\d+) input ports? missing set_input_delay} $text -> count]} {
    lappend faults "$count inputs without a delay"
  }
  set open_outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    if {[get_property $port slack_max] ne "INF"} continue
    sta::redirect_string_begin
    report_checks -unconstrained -to $port -format end
    set path [sta::redirect_string_end]
    if {[regexp {\(output\)\s+INF} $path]} {
      lappend open_outputs [get_full_name $port]
    }
  }
  if {[llength $open_outputs] > 0} {
    lappend faults "[llength $open_outputs] outputs without a required time, first: [lindex $open_outputs 0]"
  }
  if {[llength $faults] > 0} {
    puts -nonewline $text
    error "flow_checks: [join $faults {; }]"
  }
  puts "flow_checks: no unconstrained endpoint"
}

# Macros placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "flow_checks: macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "flow_checks: macro $name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
      error "flow_checks: macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "flow_checks: macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    error "flow_checks: no macro found"
  }
  puts "flow_checks: [llength $boxes] macros legal"
}

# Every supply pin on a supply net, and once cells sit on rows, each supply
# net in one piece
proc check_supplies {{legalized 0}} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "flow_checks: [llength $loose] supply pins unconnected, first: [lindex $loose 0]"
  }
  if {$legalized} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "flow_checks: every supply pin connected"
}
