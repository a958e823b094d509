===============================================================================
Cataract-ARB integration notes
===============================================================================

Cataract-ARB is delivered to chip integration as one hard macro, ``arb_top``,
in ASAP7 at 1.0 GHz. It holds four placements of the hardened feed partition
``arb_feed`` (``u_feed0`` to ``u_feed3``), 29 SRAM macros and the top's own
logic, and it is routed on M1 to M9. The partition is delivered with its own
views as well, because the top's netlist and parasitics treat it as a cell
and flat timing needs its netlist and SPEF. The ports, formats and registers
are given in the Cataract-ARB interface specification, and the floorplan,
clocking and budgets are derived in the Cataract-ARB design plan.

The repaired design is not signed off (see 'Known limitations'). Release
1.0, whose RTL holds three faults repaired since, was signed off by
``feed_signoff_10`` on ``feed_route_8`` and ``top_signoff_12`` on
``top_route_16``, and with the release bars in ``release_build_2``
(Cataract-ARB release notes, 'Release 1.0'). Figures below name the run
that gave them, as listed in Cataract-ARB runs. Most come from the first
layouts of the repaired RTL (``feed_route_11`` and ``top_route_19``, before
the loss marks), and those of the latest rebuilds (``release_build_9`` and
``release_build_12``) are given in 'Known limitations'.
Every SRAM has a typical timing view only, so timing figures that rest on it
are estimates.


1. Hand-off set
===============================================================================

1.1 Views
-------------------------------------------------------------------------------

``make handoff`` writes the set into ``build/handoff``, one folder a level,
from the final (routed) databases. It depends on the flow stages, which
rerun only when their inputs change. The files of each level are listed
below.

=============================  ==================================================
File                           Content
=============================  ==================================================
``LEVEL.gds``                  layout, top cell ``LEVEL``, written by KLayout
                               from the final DEF
``LEVEL.lef``                  abstract, every occupied layer obstructed over
                               the extent of the block's shapes
``LEVEL_slow.lib``             timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``          timing model at TT, for power analysis
``LEVEL_fast.lib``             timing model at FF
``LEVEL.v``                    final netlist with scan, taps and fill left out
``LEVEL.spef``                 extracted parasitics of the level's own nets
``LEVEL_func.sdc``             functional mode constraints
``LEVEL_shift.sdc``            scan shift mode constraints
``arb_feed_budget.sdc``        the partition's port budgets that the top was
                               built against (partition only)
``LEVEL_pins.txt``             pin positions in the order of the edge
``MANIFEST.tsv``               size, SHA-256, run and commit of every file
=============================  ==================================================

Each timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow clock-to-output. The
models hold the block's own clock latency and no source latency. The
partition's LEF, Liberty and GDS are the views that the top was built from
(``make feed-views``). The top's abstract and models are written by
``scripts/handoff/top_views.tcl``, with the partitions read as cells of their
own models of the same corner.

The model writer times only clocks that enter at an input port. The top's
models therefore carry no arcs on the 115 AXI4-Lite ports, which count from
the generated ``axil_clk_out``, nor on ``axil_clk_out`` itself, ``scan_en``
and chain 8's scan ports. Left defined, ``axil_clk_out`` gave its own pin
arcs related to that pin, so the model session deletes that clock.
``top_views.tcl`` stops if any other port lacks an arc.

ASAP7 has one extraction rule set, so one SPEF of each level serves SS, TT
and FF. The top's SPEF covers the top's nets up to the partition pins. Flat
timing reads it with the partition's SPEF once for each placement
(``read_spef -path u_feedN``).

Every SDC is written by OpenSTA from the constraints of its mode, read on the
final database with its parasitics and propagated clocks, as sign-off reads
them. Each port budget is then written against a named register clock pin
(``-reference_pin``), the one nearest the mean clock arrival, and the files
need no project script. The budget file keeps the clock, the port delays,
the loads and the mode's case analysis, and leaves out the partition's own
derates.

1.2 Manifest
-------------------------------------------------------------------------------

``MANIFEST.tsv`` lists every file with its size, SHA-256, run and commit
(``git describe --always --dirty``). The run is named on the command line
(``make handoff HANDOFF_FEED_RUN=NAME HANDOFF_TOP_RUN=NAME``), and a dash
stands where none was given. A set made from a checkout with uncommitted
changes carries a header line marked ``DIRTY`` and commits ending in
``-dirty``, since that commit alone does not rebuild it.

1.3 Read-back
-------------------------------------------------------------------------------

``make handoff-check`` reads every view back once with the tool a user would
take. Each read-back ends in ``RESULT PASS`` or ``RESULT FAIL``, and one that
crashes, runs past its time limit or prints no verdict fails. The read-backs
are listed below.

================  ==========================  =============================================
View              Tool                        Check
================  ==========================  =============================================
manifest          sha256sum                   every listed file present with its size and
                                              hash, and no file unlisted
LEF               OpenROAD ``read_lef``       macro ``LEVEL`` with VDD, VSS and exactly the
                                              netlist's ports as signal pins
Liberty           OpenROAD                    cell ``LEVEL`` at each corner with exactly the
                  ``read_liberty``            netlist's ports and both supplies as pins, and
                                              timing arcs
netlist           OpenROAD ``link_design``    links against the kit's LEF (and the
                                              partition's abstract), every master has
                                              Liberty, every ``scan_out`` is driven by a
                                              chain
SPEF              OpenROAD ``read_spef``      every driver with a load annotated
                                              (``report_parasitic_annotation``), drivers
                                              without load are counted
GDS               KLayout (``klayout.db``)    one top cell ``LEVEL``, its routing layers
                                              exactly M1 to M6 (partition) or M1 to M9
                                              (top), four partition instances in the top,
                                              extent within the LEF's die
SDC               OpenSTA                     read without a warning, at least one clock,
                                              ``check_setup`` clean but for the items of
                                              the table below, in each mode
pins              OpenROAD                    the pin file equal to the final database
================  ==========================  =============================================

The top's constraints leave some ports and endpoints without a port delay
on purpose, and ``check_setup`` lists them. ``scripts/handoff/read_sdc.tcl``
accepts exactly the items below, each up to the count given, and fails on
any other.

==================================  ======  =====  ==========================================
Item                                Mode    Most   Reason
==================================  ======  =====  ==========================================
``rst_n``, ``axil_rst_n`` without   both    2      bounded by ``set_max_delay`` to their
input delay                                        synchronizers
``scan_in[*]`` without input delay  func    9      no data in this mode, bounded by
                                                   ``set_max_delay``
``scan_out[*]`` without output      func    9      as ``scan_in``
delay
``axil_clk_out`` without output     both    1      carries the generated clock
delay, unconstrained
synchronizer first stages           both    2      bounded by ``set_max_delay``
unconstrained
``u_feed*/scan_in[*]``              func    32     scan paths, which the partition's
unconstrained                                      functional model does not time
scan inputs ``*/SI`` unconstrained  func    9      first flop of each chain's top segment
==================================  ======  =====  ==========================================

In shift the clock gates' test enables are held high. The kit's clock gate
has a condition on its clock arc that OpenSTA reads as no clock edge in that
state, which left 9,343 endpoints of the top unconstrained in a trial read.
The shift read-back therefore reads the kit's sequential libraries from
copies without that condition, as the project's flat timing does, and a
user of OpenSTA must do the same.

``make handoff-check-broken`` damages one view at a time in a copy of the
partition's set and requires each read-back to fail on that view and no
other. The cases are a Liberty file cut in half, a LEF without its first
signal pin, a netlist with one instance of an unknown master, a SPEF without
one net, a GDS whose top cell is renamed and a functional SDC without the
delays of one input port.

1.4 Read-back results
-------------------------------------------------------------------------------

Both sets were made by ``make handoff handoff-check`` at ``126baa3``, on
the final databases of ``feed_route_11`` and ``top_route_19`` that
``feed_signoff_13`` and ``top_signoff_16`` judged; every flow stage
reported its inputs unchanged. The read-back gave the figures below.

==========  ===================================================================
View        ``make handoff-check``
==========  ===================================================================
manifest    21 files of both levels match their sizes and hashes
LEF         partition 160.650 x 160.650 um, 488 signal pins; top 374.382 x
            370.710 um, 1,356 signal pins; VDD and VSS at each level
Liberty     partition 490 pins and 738 arcs, top 1,358 pins and 1,893 arcs,
            at each of SS, TT and FF
netlist     partition 58,667 instances, 9,326 scan flops, 8 chains driven;
            top 34,769 instances, 6,525 scan flops, 9 chains driven
SPEF        every loaded driver annotated (603 and 594 drivers without load)
GDS         top cells ``arb_feed`` (34 layers, M1 to M6) and ``arb_top`` (47
            layers, M1 to M9), extent equal to the die
SDC         partition functional, shift and budget files, one clock each,
            check_setup clean; top functional and shift files, three clocks
            each, check_setup clean but for the items listed as by design
pins        488 and 1,356 pins equal to the final databases
==========  ===================================================================

The manifest names commit ``126baa3`` as dirty, because the checkout held
the sign-off record that the runs had just written. ``make
handoff-check-broken``, which fails each of six damaged views on that view
alone, was last run on the set of ``feed_route_8``.

1.5 Pin files
-------------------------------------------------------------------------------

The pin files ``flow/arb_feed/pin_positions.txt`` and
``flow/arb_top/pin_positions.txt`` are committed and generated by
``scripts/handoff/pin_positions.tcl`` (``make handoff-pins``) from the placed
database of each level. Each line gives a pin's name, side, layer and centre
in um. The edge is walked counterclockwise from the south-west corner. The
partition's pin order itself is the flow's source, ``flow/arb_feed/pin_order.txt``,
which names the pins from west to east without positions.


2. Ports and budgets
===============================================================================

2.1 Top level
-------------------------------------------------------------------------------

Every input is driven by a BUFx4_ASAP7_75t_R in both modes. The host stream
outputs are loaded with 10 fF and every other output with 5 fF. The port
groups and their budgets are listed below (``-max`` delays, with ``-min`` 0 in
every case). Delays on ``clk`` count from the top register nearest the mean
clock arrival, which the delivered SDC names. Read flat over both levels,
the register nearest the mean is one inside a partition whose clock comes
15.0 ps earlier (``metrics15``), so the top's ECO repaired the host
outputs to a budget 15 ps tighter, and they meet in either reading
(``top_route_16``; on ``top_route_19`` output setup passes by 31.8 ps in
``top_signoff_16`` and flat setup in ``metrics19``).

==========================  =====  ==============  ================  ==============  ====================
Ports                       Pins   Side, layer     Clock             Functional      Shift
==========================  =====  ==============  ================  ==============  ====================
``lineF_L_*`` in            592    west, M4 M6     ``clk``           400 ps          3,000 ps
``host_tdata``,             577    east, M4 M6     ``clk``           550 ps          3,000 ps
``host_tkeep``,
``host_tvalid`` out
``host_tready`` in          1      east, M4 M6     ``clk``           550 ps          3,000 ps
``ts_value`` in             48     south, M7       ``clk``           450 ps          3,000 ps
``axil_*`` in and out       115    south, M7       ``axil_clk_out``  1,000 ps        6,000 ps on
                                                   (functional)                      ``axil_clk``
``scan_in[7:0]``,           16     south, M7       ``clk``           wire at most    3,000 ps
``scan_out[7:0]``                                                    1,000 ps
``scan_in[8]``,             2      south, M7       ``axil_clk``      wire at most    6,000 ps
``scan_out[8]``                                                      1,000 ps
``scan_en`` in              1      south, M7                         held at 0       held at 1,
                                                                                     3,000 ps on ``clk``
``rst_n``, ``axil_rst_n``   2      south, M7                         wire at most    wire at most
in                                                                   1,000 ps to     1,000 ps
                                                                     the first
                                                                     synchronizer
``clk`` in                  1      south, M7                         1.000 ns        10.000 ns
``axil_clk_out`` out        1      south, M7                         generated       generated
==========================  =====  ==============  ================  ==============  ====================

``host_tvalid`` comes from a flop. ``host_tdata`` and ``host_tkeep`` come
from a two-way select between the host merge's two entry registers, whose
select is a flop too (one copy for each 64 data bits), so each of them has
one gate level after its registers. Every output that switches leaves the
top through a buffer at its pin.

The scan ports carry no data in the functional mode, so that mode bounds
their wires instead of giving a budget. Hold is not checked on the resets,
because each enters a synchronizer that accepts any arrival.

2.2 Partition
-------------------------------------------------------------------------------

Every partition port is registered inside the partition and again by a top
station beside its pins. Every port, in both modes, has 150 ps (``-max``)
and 0 (``-min``) against the partition's mean register clock arrival,
derived in the design plan under 'Partition port budgets'. Inputs are driven
by a BUFx4_ASAP7_75t_R and outputs loaded with 5 fF, except in the budget
file, which has no driving cell because the top drives each pin from its own
station. The 488 signal pins stand on the south edge on M5 at a pitch of
0.288 um, with ``clk`` at 80.316 um, near the middle of the 160.65 um edge,
so one pin order serves the north placements (R0) and the south ones (MX).


3. Clocks
===============================================================================

The clocks are listed below.

==================  ==============================================  ============  ============
Clock               Source                                          Functional    Shift
==================  ==============================================  ============  ============
``clk``             port ``clk``                                    1.000 ns      10.000 ns
``axil_clk``        ``clk`` divided by 2 at                         2.000 ns      20.000 ns
                    ``u_clock_reset.u_divider.u_clock_buffer/Y``
``axil_clk_out``    ``axil_clk`` divided by 1 at port               2.000 ns      20.000 ns
                    ``axil_clk_out``
==================  ==============================================  ============  ============

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. No clock is
asynchronous to another. The chip drives ``clk`` only. Its AXI4-Lite master
must be clocked by ``axil_clk_out`` as it leaves the pin, and the ``axil_*``
ports are timed against that clock at the pin with 1.0 ns in and out. The
top's timing models cannot hold the divider and carry no arcs on those
ports (see 'Views'), so the AXI4-Lite interface must be timed on the
netlist with its SPEF and ``arb_top_func.sdc``, which defines
``axil_clk_out`` at the port as a clock generated from ``clk`` divided by 2.
Paths between ``clk`` and ``axil_clk`` registers inside the macro are
ordinary synchronous paths.

The insertion delay from the ``clk`` pin is limited to 600 ps to any
``clk`` sink and to 710 ps through the divider, and the spread of arrivals
over the sinks of one clock across both levels to 100 ps. The last recorded
figures (``make metrics-clock-tree`` on ``top_route_19`` with
``feed_route_11``, ``metrics19``, flat, with each copy's parasitics) are
listed below.

============================  ==========  ==========================================
Figure                        Limit       ``top_route_19``
============================  ==========  ==========================================
``clk`` insertion             600 ps      579.4 ps (SS)
``axil_clk`` insertion        710 ps      567.2 ps (SS)
``clk`` spread                100 ps      90.7 ps (SS), 85.2 ps (FF)
``axil_clk`` spread           100 ps      101.9 ps (SS, missed), 58.9 ps (FF)
============================  ==========  ==========================================

The divider flop is a clock source, not a ``clk`` sink, and is reported on
its own line. The top's flops are delayed up to the latest of them and the
trunk brings the partitions' registers up to them; the trunk reaches the
partition pins at about 233 ps at SS in the flow's figures. Insertion
passes for both clocks and the ``clk`` spread at both corners; the
``axil_clk`` spread misses by 1.9 ps at SS, between the slave's state
register and ``request_addr[4]`` (design plan, 'Clocks'). The forwarded
clock leaves the top through a buffer half way down the channel to the
``axil_clk_out`` pin.


4. Resets
===============================================================================

Both resets are active low and are sampled on ``clk`` by two-stage
synchronizers, with no asynchronous assertion. They are listed below.

==================  =====================================================
Reset               Effect
==================  =====================================================
``rst_n``           resets the core, all four partitions and the
                    AXI4-Lite slave. The divider is cleared three cycles
                    after the reset reaches the core, so ``axil_clk`` and
                    ``axil_clk_out`` stop. Line input is discarded and
                    ``host_tvalid`` is low. The slave's readies and
                    ``axil_irq`` are low, and a response that it was
                    offering stays offered until it is taken.
``axil_rst_n``      resets the AXI4-Lite slave alone, stretched to at
                    least 8 ``clk`` cycles. ``axil_rst_n`` must stay low
                    for at least three ``axil_clk_out`` cycles (six
                    ``clk`` cycles). The slave's readies, valids and
                    ``axil_irq`` are low. The core goes on arbitrating.
==================  =====================================================

The chip must keep to the following order:

#. ``clk`` runs whenever either reset is asserted, because both are taken
   through synchronizers on ``clk``.
#. Both resets are asserted together at power-up, because the slave's
   pending-access flags are cleared by ``axil_rst_n`` alone.
#. Either reset may be released first. An AXI4-Lite access may start in the
   first ``axil_clk_out`` cycle after a reset ends.
#. A core reset alone does not reset the AXI4-Lite master. The master keeps
   its state while ``axil_clk_out`` is stopped and receives the answer to a
   cut access after the reset. A chip that resets its master asserts
   ``axil_rst_n`` with it.

After an ``axil_rst_n`` alone, ``axil_awready`` and ``axil_arready`` stay
low until the register bus has no access in flight.


5. Scan
===============================================================================

Scan is full and mux-based. ``scan_en`` high shifts every chain by one bit
per clock edge and enables every clock gate through its test enable, so
``scan_en`` must be held static while ``clk`` runs at the shift period of
10 ns. The divider keeps running in shift, because its clear is blocked
while ``scan_en`` is high, and it is left out of scan. Capture is timed by
the functional mode only.

The chains are listed below with the lengths of the last runs that recorded
them.

=========  ===============  ===========================================  ==============
Chain      Clock            Path                                         Flops
=========  ===============  ===========================================  ==============
0 to 7     ``clk``          ``scan_in[k]``, chain k of ``u_feed0`` to    5,444 to 5,504
                            ``u_feed3`` and a share of the top's own     (``top_route_19``)
                            ``clk`` flops, ``scan_out[k]``
8          ``axil_clk``     ``scan_in[8]``, the top's ``axil_clk``       92
                            flops, ``scan_out[8]``                       (``top_route_19``)
k of a     ``clk``          chain k of one partition                     1,160 to 1,175
partition                                                                (``feed_route_11``)
=========  ===============  ===========================================  ==============

The order of chains 0 to 7 above is that of the design plan under
'Top-level chains': each runs through the four partitions first and ends on
about 800 of the top's own flops. ``make scan-checks`` on ``top_route_19``
with ``feed_route_11`` shifted every chain of the routed netlists with no
mismatch (9,326 scan flops in the partition and 43,829 at the top, all in
chains).


6. Power
===============================================================================

6.1 Supply pins and grid
-------------------------------------------------------------------------------

Each level has one supply pair, VDD and VSS. The grids are listed below.

======  ====================  ==================  ==================  =============
Level   Layer                 Width (um)          Pitch (um)          Role
======  ====================  ==================  ==================  =============
both    M1, M2                0.018               0.54                cell rails
both    M5                    0.12                5.4                 straps
both    M6                    0.288               5.4                 straps, the
                                                                      partition's
                                                                      supply pins
top     M7                    0.544               10.8                straps, vias
                                                                      to the
                                                                      partition
top     M8, M9                1.6, pairs 2.4      10                  straps, M9
                              apart                                   the top's
                                                                      supply pins
======  ====================  ==================  ==================  =============

The SRAMs block M1 to M4. Their own M5 straps cross their M4 supply rails
and join the M6 straps above. In the partition, each SRAM edge that faces
rows gets one more M5 strap pair 0.3 um inside the rail ends, unless a
regular pair stands within 1.35 um of them.

6.2 Bumps and static drop
-------------------------------------------------------------------------------

The analysis assumes a bump pad of 16 um on a 40 um grid for each rail, the
VSS pads 20 um off the VDD pads in x and y. The sources are points on every
M9 strap of the rail under a pad, 6 um apart along the strap. The static drop
limit of 3% per rail is shared as 2.5% at the top (bumps to partition pins
and top cells) and 0.5% inside a partition, because the drops of the two
levels add. The chip must hold the supply at the bump pads, since its own
drop above them lies outside that 3%. The SRAM power is taken as 4.0 mW per
256 x 128, 2.5 mW per 256 x 64 and 1.5 mW per 256 x 32, so the figures below
are estimates.

==============  ==========  ===================================
Level           Limit       Last recorded
==============  ==========  ===================================
top             2.5%        2.05% on VDD, 2.23% on VSS (``top_signoff_16``)
partition       0.5%        0.42% on VDD, 0.35% on VSS (``feed_signoff_13``)
both            3%          2.233% + 0.421% = 2.655% (``make metrics-ir``, ``metrics19``)
==============  ==========  ===================================


6.3 Idle power
-------------------------------------------------------------------------------

Idle means no line valid at any line port, no AXI4-Lite access, and
``host_tready`` high. The figure is the standard-cell power of both levels
over the idle window of the testbench's idle run (3,446 to 23,446 ns, the
window that the RTL run records), against that of the whole workload run,
both simulated at gate level on the routed netlists with zero delay and
annotated on 98.69% of driver pins (``make metrics-idle-power``,
``idle_power_7`` on ``top_route_19`` with ``feed_route_11``).

======  ==================  ==================  ==========  ==========
Corner  Idle                Full load           Ratio       Limit
======  ==================  ==================  ==========  ==========
SS      11.990 mW           97.900 mW           12.25%      15%
TT      5.035 mW            105.900 mW          4.75%       not judged
======  ==================  ==================  ==========  ==========

The SRAMs' power, which comes from their typical views and the stated
macro powers alone, is reported apart and left out of both: 17.2 mW idle
and 74.6 mW at full load at either corner.


7. Layers
===============================================================================

The layers that each level uses, and those it leaves to the level above, are
listed below.

=========  ===========  =========  =============  ==============  ================
Level      Signals      Clocks     Power          Abstract        Free above
                                                  obstructs
=========  ===========  =========  =============  ==============  ================
partition  M2 to M6     M4 to M6   M1 M2 M5 M6    M1 to M6        M7 to M9
top        M2 to M7     M4 to M7   M1 M2 M5 to    M1 to M9        none
                                   M9
=========  ===========  =========  =============  ==============  ================

The top routes over the partitions on M7 alone, which is vertical, so no top
net crosses a partition east to west. The chip reaches the top only at its
signal pins and at the M9 supply straps.


8. SRAM views
===============================================================================

The 29 SRAMs are kit fakerams (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_256x32``). Their Liberty views are typical only. Every corner of
both levels reads the typical view with a 10% derate, twice the 5% of the
standard cells, so every figure and timing model that includes an SRAM path
is an estimate. The kit holds no layout for them, so the GDS of both levels
contains empty cells under their names. The chip must replace those cells
with the layout of the memories that it uses, and time and check them
again.


9. What the chip must close
===============================================================================

The macro's own open items are listed in section 'Known limitations'. At the
chip level the following remain:

* timing from the chip's ``clk`` source to the macro's ``clk`` pin, and of
  every port against the chip's own logic at the budgets of 'Top level',
* ``axil_clk_out`` as a generated clock of ``clk`` divided by 2 at the pin,
  with the AXI4-Lite master clocked from it,
* the supply at the bump pads, on a bump grid no coarser than the one of
  'Bumps and static drop',
* the SRAM layouts, and DRC and LVS with them in place,
* the reset order of 'Resets', and scan access to all nine chains at 10 ns,
* feed lines that carry each unit's messages in increasing sequence order,
  which the skip of sequences lost for space relies on (interface
  specification, 'Gaps').


10. Known limitations
===============================================================================

The repaired design is not signed off, and no hand-off set of it is
released. Release 1.0, signed off, holds three faults that were repaired
after it (release notes, 'After release 1.0'): the AXI4-Lite slave's
readies and valids at power-up, a response dropped by a core reset alone,
and the loss after a true gap under moderate load. The latest rebuild of
the repaired design from an empty build folder is ``release_build_12`` at
fb76443, whose partition failed sign-off on routing, static drop and the
register check and whose top reached GDS without its sign-off. The last rebuild
of both levels that finished is ``release_build_9`` at ae0a262, on the RTL
before the loss spans, in which both levels pass their sign-off and every
own check passes but flat hold across both levels at FF. The items below
are those of the two runs.

=================================  ============================================  ==================
Item                               Figure                                        Run
=================================  ============================================  ==================
partition hold, FF                 +0.77 ps                                      ``feed_signoff_21``
partition setup, SS                +0.42 ps                                      ``feed_signoff_21``
partition clock-pin slew, TT       51.51 ps against 60 ps                        ``feed_signoff_21``
partition port registers, SS       within 35.7 ps of their mean, against 50 ps   ``feed_signoff_21``
partition die                      26,603.9 um2 against 27,200                   ``feed_signoff_21``
partition static drop              0.763% against 0.5%                           ``feed_signoff_21``
top setup, SS                      +18.8 ps                                      ``top_signoff_20``
top hold, FF                       +3.38 ps                                      ``top_signoff_20``
top die                            139,169.7 um2 against 146,700                 ``top_signoff_20``
flat hold across both levels       -8.0 ps at FF on 47 endpoints, the top's      ``metrics23``
                                   line station registers into the parser
                                   input registers of ``u_feed0`` and
                                   ``u_feed2``, in both modes
flat setup across both levels      +7.2 ps at SS                                 ``metrics23``
``clk`` spread, both levels        90.1 ps at SS against 100 ps                  ``metrics23``
``clk`` insertion, both levels     586.8 ps at SS against 600 ps                 ``metrics23``
IR drop, both levels               2.706% against 3%                             ``metrics23``
=================================  ============================================  ==================

In ``release_build_9`` the partition's timing views timed the line inputs'
hold more kindly than flat timing did: the top's sign-off, whose worst hold
was +3.38 ps at FF, passed these paths, which flat timing missed by up to
8.0 ps. The top ECO now gives the partition clock pins 16 ps of extra hold
uncertainty in its fast hold sessions for this, and on the layout of the
current RTL flat hold still missed by 7.7 ps at FF (``flat_trial_12``). A chip that times the partition by its
views should leave those paths this margin or time them flat.

The hand-off set itself has these limits:

* The timing models hold the functional mode only, and the top's models
  have no arcs on the AXI4-Lite ports. Shift timing and the AXI4-Lite
  interface are given by the netlist, the SPEF and the SDC.
* The top's shift constraints need the kit's sequential libraries without
  the clock gate's arc condition in OpenSTA (see 'Read-back').
