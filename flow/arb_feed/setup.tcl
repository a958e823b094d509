# ------------------------------------------------------------------------------
# setup.tcl : libraries, layers and reports for arb_feed stages
# ------------------------------------------------------------------------------

set build_dir    $::env(ARB_FEED_BUILD)
set report_dir   $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set sdc_file     constraints/arb_feed.sdc
file mkdir $report_dir

# ==============================================================================
# Libraries
# ==============================================================================

# Threshold flavours in the order of ASAP7_USE_VT (LVT RVT SLVT)
set vt_tags {}
foreach vt $::env(ARB_FEED_VT) {
  lappend vt_tags [string map {VT {}} $vt]
}

set corner_libs {
  slow {SS 211120 220122 220123}
  fast {FF 211120 220122 220123}
}
set macro_masters {fakeram_256x128 fakeram_256x64}

proc read_libraries {} {
  global corner_libs vt_tags lib_dir macro_masters platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corner_libs]
  dict for {corner spec} $corner_libs {
    lassign $spec process logic_date buffer_date flop_date
    foreach tag $vt_tags {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner \
          $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${logic_date}.lib.gz
      }
      read_liberty -corner $corner \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_${buffer_date}.lib.gz
      read_liberty -corner $corner \
        $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_${flop_date}.lib
    }
    # The SRAMs have a typical view only, used at both corners.
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc read_physical {} {
  global vt_tags platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# ==============================================================================
# Database in and out
# ==============================================================================

proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# ==============================================================================
# Timing
# ==============================================================================

source flow/arb_feed/flow_checks.tcl

proc read_timing_setup {} {
  global sdc_file platform_dir
  read_sdc_strictly $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $::env(ARB_FEED_DONT_USE)
}

# The functional SDC holds scan_en low. Placement frees it with the budget of
# the other inputs, so that its net gets a port buffer and a buffer tree, and
# later hold repair sees the shift paths.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk -max 150 [get_ports scan_en]
  set_input_delay -clock clk -min 0   [get_ports scan_en]
}

# Worst slack, total negative slack and the ten worst paths at the slow corner
proc report_stage_timing {stage} {
  global report_dir
  estimate_parasitics -placement
  set wns [sta::worst_slack -max -scene slow]
  set tns [sta::total_negative_slack -max -scene slow]
  set report $report_dir/$stage.timing.rpt
  set channel [open $report w]
  puts $channel [format "stage %s  corner slow  wns %.1f ps  tns %.1f ps" $stage $wns $tns]
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $report
  puts [format "timing %s: wns %.1f ps, tns %.1f ps (slow)" $stage $wns $tns]
}
