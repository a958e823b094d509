# ------------------------------------------------------------------------------
# late_gates.tcl : clock gates moved down to the leaves of their subtree
# ------------------------------------------------------------------------------

# No stage sources this file. It served the trial top_trial_14 (record
# top_trial_10), which took the check from -61.5 ps to -26.7 ps and did not
# close it, and stays for the next attempt.

# A clock gate's enable must settle before the gate's own clock edge, and a
# gate high in the tree sees its clock long before its registers do. The host
# merge's output gate takes host_tready, which arrives 550 ps after the flops'
# mean clock, through 180 ps of logic, at a gate clocked 245 ps before that
# mean: -79.1 ps at the tree stage (top_trial_13), which no repair of the
# enable logic reaches. A gate whose enable misses setup is therefore
# replaced by copies of itself at the leaves of its subtree: each net below
# it that drives anything but a buffer hands those loads to a new gate of
# the same enable and test enable, placed at the net's driver, and the old
# gate's clock input net takes its subtree's root. Every register keeps the
# same enable, and the gate stage moves from the top of the subtree to its
# foot, so that the registers' clock arrival changes by the difference of the
# two gates' delays.
proc late_clock_gates {master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "late gates: no master $master_name"
    }
    set moved 0
    set clones 0
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set name [$gate getName]
        set enable [get_pins $name/ENA]
        set slack [get_property $enable slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack >= 0.0} {
            continue
        }
        set clock_net  [[$gate findITerm CLK] getNet]
        set gated_net  [[$gate findITerm GCLK] getNet]
        set enable_net [[$gate findITerm ENA] getNet]
        set test_net   [[$gate findITerm SE] getNet]
        if {$clock_net eq "NULL" || $gated_net eq "NULL" || $enable_net eq "NULL" || $test_net eq "NULL"} {
            error "late gates: $name is not fully connected"
        }

        # The nets of the subtree and, for each, the loads that are not buffers
        set leaves {}
        set pending [list $gated_net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} {
                    # A buffer that drives nothing (left by an earlier step)
                    # has no output net.
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                } else {
                    lappend loads $iterm
                }
            }
            if {[llength $loads]} {
                lappend leaves [list $net $loads]
            }
        }

        # The old gate goes, and its clock net drives the subtree's root.
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $clock_net
            }
        }
        set leaves [lmap leaf $leaves {
            lassign $leaf net loads
            list [expr {$net eq $gated_net ? $clock_net : $net}] $loads
        }]
        foreach iterm [$gate getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $gate
        if {[llength [$gated_net getITerms]] == 0} {
            odb::dbNet_destroy $gated_net
        }

        foreach leaf $leaves {
            lassign $leaf net loads
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set clone [odb::dbInst_create $block $master "${name}_leaf_$clones"]
            set clone_net [odb::dbNet_create $block "${name}_leaf_net_$clones"]
            $clone_net setSigType CLOCK
            incr clones
            if {$driver ne "NULL"} {
                lassign [$driver getLocation] x y
            } else {
                lassign [[[lindex $loads 0] getInst] getLocation] x y
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            [$clone findITerm CLK]  connect $net
            [$clone findITerm ENA]  connect $enable_net
            [$clone findITerm SE]   connect $test_net
            [$clone findITerm GCLK] connect $clone_net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $clone_net
            }
        }
        puts [format "late gates: %s (setup %.1f ps at its enable) moved to %d leaves" \
            $name $slack [llength $leaves]]
        incr moved
    }
    puts "late gates: $moved gates moved, $clones new gates of $master_name"
    return $moved
}
