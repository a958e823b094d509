# ------------------------------------------------------------------------------
# feed_port_registers.tcl : flop clock arrival at the port registers against the mean
# ------------------------------------------------------------------------------
# A probe, not a check: it prints figures for a record and judges nothing.
# Run from the project root: STAGE=<stage> ARB_FEED_BUILD=build/arb_feed
# ARB_FEED_VT=... ARB_FEED_DONT_USE=... openroad -exit -no_init -threads 4 <this>
# (the variables as flow/arb_feed.mk sets them). Placement estimates, clock
# wires on M5, slow corner, late.

source flow/arb_feed/setup.tcl
load_stage $::env(STAGE)
set ::clock_tree_built 1
read_timing_setup
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set total 0.0; set count 0; set mn 1e9; set mx 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set a [get_property $pin arrival_max_rise]
    set total [expr {$total+$a}]; incr count
    set mn [expr min($mn,$a)]; set mx [expr max($mx,$a)]
  }
}
set mean [expr {$total/$count}]
puts [format "flops %d mean %.1f min %.1f max %.1f" $count $mean $mn $mx]
set regs {}
set ins {}
foreach p [all_inputs] { if {[get_name $p] ni {clk scan_en}} {lappend ins $p} }
foreach path [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set e [get_property $path endpoint]
  catch {lappend regs [get_full_name [get_cells -of_objects $e]]}
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set e [get_property $path startpoint]
  catch {lappend regs [get_full_name [get_cells -of_objects $e]]}
}
set regs [lsort -unique $regs]
set worst 0; set wn ""
foreach r $regs {
  if {![string match SDFH* [get_property [get_cells $r] ref_name]]} continue
  set p [get_pins -quiet $r/CLK]
  if {$p eq ""} continue
  set a [get_property $p arrival_max_rise]
  if {abs($a-$mean) > $worst} {set worst [expr abs($a-$mean)]; set wn "$r $a"}
}
puts [format "port registers %d worst %.1f at %s" [llength $regs] $worst $wn]
