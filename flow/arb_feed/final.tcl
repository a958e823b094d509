# ------------------------------------------------------------------------------
# final.tcl : fill, extraction and hand-off netlist
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage route_fix
set final_dir $build_dir/final
file mkdir $final_dir

# ==============================================================================
# Fill
# ==============================================================================

# Fill of every threshold flavour, because the filler must match the implant
# of its neighbours (DPL-0050 otherwise).
set fill_cells {}
foreach flavour $vt_tags {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies 1

# ==============================================================================
# Database, DEF and netlist
# ==============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $final_dir/arb_feed.def
# Taps, fill and decap have no function and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/arb_feed.v

# ==============================================================================
# Extraction and timing
# ==============================================================================

set ::clock_tree_built 1
read_timing_setup
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/arb_feed.spef
read_spef -corner slow $final_dir/arb_feed.spef
read_spef -corner fast $final_dir/arb_feed.spef

foreach {mode file} {func constraints/arb_feed.sdc shift constraints/arb_feed_shift.sdc} {
  read_sdc_strictly $file
  set wns [sta::worst_slack -max -scene slow]
  set tns [sta::total_negative_slack -max -scene slow]
  set whs [sta::worst_slack -min -scene fast]
  set ths [sta::total_negative_slack -min -scene fast]
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
    -format full_clock_expanded > $report_dir/final_$mode.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
    -format full_clock_expanded > $report_dir/final_$mode.hold.rpt
  puts [format "timing final %s: setup wns %.1f tns %.1f ps (slow), hold wns %.1f tns %.1f ps (fast)" \
    $mode $wns $tns $whs $ths]
}
