# ------------------------------------------------------------------------------
# views.tcl : abstract LEF and one-corner Liberty of arb_feed
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl

set view         $::env(ARB_FEED_VIEW)
set source_stage $::env(ARB_FEED_VIEW_SOURCE)
set source_db    $source_stage
set spef         $build_dir/${source_stage}_$view.spef
if {$source_stage eq "final"} {
  set source_db 6_final
  set spef      $build_dir/final/arb_feed.spef
}
set view_dir     $build_dir/views
file mkdir $view_dir

if {$view ni {lef slow fast typical}} {
  error "views: unknown view $view"
}
if {![file readable $build_dir/$source_db.odb]} {
  error "views: $build_dir/$source_db.odb is not readable"
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ==============================================================================
# Abstract
# ==============================================================================

# Every occupied layer is obstructed over the extent of the block's shapes,
# so the top routes over the partition on M7 only. The supply pins are the M6
# straps. Each view is written under a temporary name and renamed once it has
# passed its checks, so that the top never reads a failed one.
if {$view eq "lef"} {
  read_db $build_dir/$source_db.odb

  set lef $view_dir/arb_feed.lef.new
  write_abstract_lef -bloat_occupied_layers $lef

  set text [file_text $lef]
  if {![regexp {OBS(.*?)\n  END} $text -> obstructions]} {
    error "views: $lef has no obstructions"
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      error "views: $lef does not obstruct $layer"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\n(.*?)\n  END $supply" $text -> pin]} {
      error "views: $lef has no $supply pin"
    }
    if {[lsort -unique [regexp -all -inline {LAYER \S+} $pin]] ne {{LAYER M6}}} {
      error "views: $supply pin of $lef is not on M6 alone"
    }
  }
  file rename -force $lef [file rootname $lef]
  puts "views: [file rootname $lef]"
  exit
}

# ==============================================================================
# Timing model
# ==============================================================================

# One corner a session, because with both loaded the fast model takes the slow
# clock-to-output.
# The typical view serves the top's power analysis, and no stage times it.
dict set corner_libs typical {TT 211120 220122 220123}
set corner_libs [dict create $view [dict get $corner_libs $view]]
load_stage $source_db

# The clock propagates once the source stage has a tree.
set ::clock_tree_built [expr {$source_stage ni {global_place detail_place}}]
read_sdc constraints/arb_feed_views.sdc
source $platform_dir/setRC.tcl

# The model's arcs are scalars taken at one clock slew. The top's trunk
# reaches the partition clock pins with 29 to 33 ps of slew at SS, 24 to 28 ps
# at TT and 22 to 26 ps at FF (top_signoff_16), while an ideal edge left the
# fast model's hold at u_feed3's line inputs 15.9 ps short of flat timing
# (+9.3 against -6.7 ps, metrics19). Each corner's latest slew is set on the
# clock port.
set clock_slew [dict get {slow 0.033 typical 0.028 fast 0.026} $view]
set_input_transition $clock_slew [get_ports clk]

if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model holds the block's own latency, and the source latency stays out.
set_clock_latency -source 0 [all_clocks]

set lib $view_dir/arb_feed_$view.lib.new
write_timing_model -library_name arb_feed_$view -cell_name arb_feed $lib

# Before the tree, the model's arcs count from an ideal clock, while its
# insertion is the delay of the unbuffered clock net (7.6 ns at SS). The top
# takes that insertion off every output arc, which put the outputs 7.4 ns
# early, so the insertion is zero until the source stage has a tree.
set text [file_text $lib]
if {!$::clock_tree_built} {
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"}
  set count [regsub -all $pattern $text {\10.00000\20.00000"} text]
  if {$count != 2} {
    error "views: $lib has $count clock tree paths, not 2"
  }
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
}

# Every signal port must have its pin in the model.
if {![regexp {cell \(\"?arb_feed\"?\)} $text]} {
  error "views: $lib has no cell arb_feed"
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string first "pin(\"$name\")" $text] < 0 && [string first "pin($name)" $text] < 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "views: $lib lacks [llength $missing] pins, first [lindex $missing 0]"
}
file rename -force $lib [file rootname $lib]
puts "views: [file rootname $lib]"
