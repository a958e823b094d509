# ------------------------------------------------------------------------------
# route_fix.tcl : the nets of route_fixes.tsv routed again, every other wire kept
# ------------------------------------------------------------------------------

# Sign-off reads the routed top's wires back from DEF and runs the detailed
# router's rule check on them, and it can find a violation that the ECO's
# routing session did not report. Each such net is listed in
# route_fixes.tsv with the run that found it. Its wire is removed, the global
# router gives guides to every net, and the guides of every other net are
# removed again, so that the detailed router routes the listed nets alone
# around the wires that stand. With no net listed, the database goes through
# unchanged.

source $::env(TOP_FLOW_DIR)/setup.tcl
read_db $::env(TOP_ECO)
set block [ord::get_db_block]

set channel [open $::env(TOP_FIX_LIST)]
set targets {}
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
        error "route_fix: a line of $::env(TOP_FIX_LIST) has [llength $fields] fields, not 2: $line"
    }
    set name [lindex $fields 0]
    set net  [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_fix: no net $name in $::env(TOP_ECO)"
    }
    if {[$net getWire] eq "NULL"} {
        error "route_fix: net $name has no wire"
    }
    lappend targets $net
}
close $channel

if {[llength $targets] == 0} {
    puts "route_fix: no net listed, database unchanged"
    write_db $::env(TOP_ODB)
    exit
}

foreach net $targets {
    odb::dbWire_destroy [$net getWire]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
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

set_thread_count $::env(TOP_ROUTE_THREADS)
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
write_db $::env(TOP_ODB)
