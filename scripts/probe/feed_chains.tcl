# ------------------------------------------------------------------------------
# feed_chains.tcl : delay chains of the partition's tree and the flops below each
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
set block [ord::get_db_block]
set total 0.0; set count 0
array set arr {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set a [get_property $pin arrival_max_rise]
    set arr([string map {\\ ""} [get_full_name $pin]]) $a
    set total [expr {$total+$a}]; incr count
  }
}
set mean [expr {$total/$count}]
puts [format "mean %.1f over %d" $mean $count]
proc driver {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} {return [$it getInst]} }; return NULL }
proc subtree {net} {
  global arr
  set l {}; set srams 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending cur]
    foreach it [$cur getITerms] {
      if {[$it isOutputSignal]} continue
      set inst [$it getInst]; set m [[$inst getMaster] getName]
      if {[string match BUF* $m] || [string match ICG* $m]} {
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {lappend pending [$o getNet]} }
      } else {
        set n [string map {\\ ""} "[$inst getName]/[[$it getMTerm] getName]"]
        if {[info exists arr($n)]} {lappend l $arr($n)}
        if {[string match fakeram* $m]} {incr srams}
      }
    }
  }
  return [list $l $srams]
}
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  set in [[$inst findITerm A] getNet]
  set d [driver $in]
  if {$d ne "NULL" && [string match delaybuf* [$d getName]]} continue
  # head: follow
  set chain [list $inst]; set cur $inst
  while 1 {
    set out [[$cur findITerm Y] getNet]
    set loads {}
    foreach it [$out getITerms] { if {![$it isOutputSignal]} {lappend loads [$it getInst]} }
    if {[llength $loads]==1 && [string match delaybuf* [[lindex $loads 0] getName]]} {set cur [lindex $loads 0]; lappend chain $cur} else break
  }
  lassign [subtree [[$cur findITerm Y] getNet]] l srams
  set s 0.0; foreach x $l {set s [expr {$s+$x}]}
  set n [llength $l]
  lassign [$inst getLocation] x y
  puts [format "CHAIN head %s len %d from %s at %.1f %.1f  flops %d srams %d mean %s max %s" [$inst getName] [llength $chain] [expr {$d eq "NULL" ? "-" : [$d getName]}] [expr $x/1000.0] [expr $y/1000.0] $n $srams [expr {$n ? [format %.1f [expr $s/$n]] : "-"}] [expr {$n ? [format %.1f [tcl::mathfunc::max {*}$l]] : "-"}]]
}
