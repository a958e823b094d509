# ------------------------------------------------------------------------------
# route_fix.tcl : listed partition nets routed again, other wires kept
# ------------------------------------------------------------------------------

# Sign-off runs its own rule check on the routed wires and can find a
# violation that the detailed router did not report (a corner spacing on M3
# in feed_signoff_21). Each such net is listed in route_fixes.tsv with the
# run that found it. Its wire is removed, the global router gives guides to
# every net, and every other net's guides are removed again, so that the
# detailed router routes the listed nets alone around the standing wires.
# With no net listed, the database goes through unchanged.

source flow/arb_feed/setup.tcl
load_stage eco
set block [ord::get_db_block]

# Listed nets
set fix_list flow/arb_feed/route_fixes.tsv
set channel [open $fix_list]
set targets {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 2} {
    error "route_fix: a line of $fix_list has [llength $fields] fields, not 2: $line"
  }
  set name [lindex $fields 0]
  set net  [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_fix: no net $name in the partition"
  }
  if {[$net getWire] eq "NULL"} {
    error "route_fix: net $name has no wire"
  }
  lappend targets $net
}
close $channel

if {[llength $targets] == 0} {
  puts "route_fix: no net listed, database unchanged"
  save_stage route_fix
  exit
}

foreach net $targets {
  odb::dbWire_destroy [$net getWire]
}

# Guides for the listed nets alone
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25
global_route -congestion_iterations 50 -allow_congestion

set others 0
foreach net [$block getNets] {
  if {[lsearch -exact $targets $net] >= 0} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  incr others
}
puts "route_fix: [llength $targets] nets to route, guides removed from $others others"

# Detailed routing
set drc_report $report_dir/route_fix.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report]} {
  error "route_fix: no marker report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
set routed [design_is_routed]
puts "route_fix: $violations violations after routing, all nets routed: $routed"
if {$violations > 0 || !$routed} {
  error "route_fix: $violations violations, all nets routed: $routed, see $drc_report"
}
foreach net $targets {
  if {[$net getWire] eq "NULL"} {
    error "route_fix: net [$net getName] has no wire after routing"
  }
}
global_connect
save_stage route_fix
