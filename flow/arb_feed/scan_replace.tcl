# ------------------------------------------------------------------------------
# scan_replace.tcl : DFFHQN flops to SDFH scan flops
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage tapcell
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: scan_en drives nothing"
}

# Scan inputs stay tied low until the chains are stitched after placement.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie_net    [odb::dbNet_create $block scan_tie_low]
set tie_cell   [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie_cell findITerm L] connect $tie_net

# ==============================================================================
# Flops
# ==============================================================================

# Each flop keeps its name, drive strength and threshold flavour.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr replaced
}

# ==============================================================================
# Clock gates
# ==============================================================================

# Synthesis tied the inferred gates' SE low. They move to scan_en, so that
# every gate is open during shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan_replace: SE of [$inst getName] is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
  incr gates
}

global_connect

# One tie cell for each scan input, beside it
repair_tie_fanout -separation 0 \
  [get_name [get_property [lindex [get_lib_cells */TIELOx1_ASAP7_75t_L] 0] library]]/TIELOx1_ASAP7_75t_L/L

# Flops without a scan twin would break the chains.
set plain [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    dict incr plain $master_name
  }
}
if {[dict size $plain]} {
  error "scan_replace: flops left without scan: $plain"
}

set report [open $report_dir/scan_replace.rpt w]
puts $report "flops replaced           $replaced"
puts $report "clock gates on scan_en   $gates"
close $report
puts "scan_replace: $replaced flops, $gates clock gates"

save_stage scan_replace
