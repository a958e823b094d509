===============================================================================
Host merge output buffer and the top's tree stage: top_trial_15
===============================================================================

``top_trial_15`` built the top at commit 60d777f on the views of
``feed_route_7`` (copied aside, ``make top-cts TOP_FEED_VIEWS=given``) in a
build folder of its own, to judge the host merge's two-entry output buffer
before the partition of ``feed_route_8`` was ready. Three runs of the tree
stage then read its placed database (``3_place.odb``) with changed copies
of ``flow/arb_top/cts.tcl``, and one ran global routing on the last of
them. The comments of ``flow/arb_top/cts.tcl`` and the commit messages
call this run ``top_trial13``; it is not the earlier ``top_trial_13``. The
top's function checks on the new RTL are ``top_function13``
(``signoff run signoff/arb_top.toml --only lock,design,bench,coverage,mutants
-j 4``, 25 minutes): lock, design, bench (15 of 15), coverage (3 of 3) and
mutants (2 of 2) pass.

1. Host merge
===============================================================================

In ``top_route_12`` the 512 host data flops sat behind a clock gate of
their own and ``host_tready`` chose between the new beat and the held one
at their data inputs. Hold at FF read -25.1 ps after global route repair
while setup at SS read -2.7 ps on the same paths, because these flops are
clocked 29 ps before the mean at SS and 100 ps after it at FF: their branch
is mostly wire, and the mean is set by flops behind delay buffers, whose
delay halves at FF. No delay on these paths meets both checks.

The output stage is now a two-entry buffer (design plan, 'RTL freeze').
``host_tready`` reaches the read pointer, ``host_tvalid`` and the full flag
only. At placement the host output paths start at -340.8 ps with ideal
clocks and setup repair takes them to +10.1 ps, mostly by cloning the read
pointer's drivers; at the tree stage no ``host_tready`` path is among the
worst setup or hold paths.

2. Tree stage
===============================================================================

On the new placement the tree stage gave far worse figures than
``top_route_12`` had on the old one. The flops of the spine stations
spread from 439 ps to 673 ps at SS. The latest ones hang below leaf buffers
that the stage had moved to the centre of their flops, up to 140 um from
their parents, whose wires then carry about 100 ps of latency at both
corners. Registers fed through such a branch and registers fed through
delay buffers are level at SS and 100 ps apart at FF, for example the two
clock gates of ``g_egress[0].u_part_station`` (``skid_data`` at 312 ps,
``out_data`` at 438 ps, early and late at FF).

=====================================  ==========  ========  =========  ===============  ===========
Tree stage on one placement            Insertion   Skew      Setup WNS  Hold WNS (TNS)   Hold
                                       (SS)        (both                at FF            buffers
                                                   levels)
=====================================  ==========  ========  =========  ===============  ===========
as committed at 60d777f                672.6 ps    233.5 ps  +12.1 ps   -78.3 ps         2,636,
                                                                        (-53,590 ps)     capped
leaf buffers moved to the centre of    686.2 ps    233.5 ps  +13.8 ps   -89.5 ps         capped
flops and clock gates                                                   (-64,215 ps)
leaf buffers left in place             602.6 ps    101.3 ps  +14.8 ps   -56.0 ps         capped
                                                                        (-13,962 ps)
left in place, hold repair up to 30%   602.6 ps    101.3 ps  +14.8 ps   +8.1 ps          7,672
=====================================  ==========  ========  =========  ===============  ===========

Global routing of the last gave setup +3.3 ps, hold -6.2 ps (TNS -7.3 ps)
before detailed routing, clk insertion 620.7 ps and 101.3 to 119.7 ps of
skew (estimates), 31,520 cells. ``top_route_12`` had read -54.7 ps and
-25.1 ps at the same stage. The global route of the first version was
stopped after its hold repair started at -73.8 ps (TNS -57,773 ps).

Both changes are in ``flow/arb_top/cts.tcl`` (commits 254c66f and
2c48a4b). The hold buffers are many: the tree balances at SS with delay
buffers, and the cause, branches of long wire beside branches of delay
buffers, stays. A tree with repeaters on its upper levels, so that every
branch scales alike between corners, would remove most of them; it was not
built here.
