===============================================================================
Rebuild from an empty build folder: release_build_1
===============================================================================

The run ``release_build_1`` is ``make signoff`` on a fresh clone at commit
5bee046, with a build folder that held nothing, started at 15:36:20 UTC. The
layout stages are the same as those of ``feed_route_8`` and
``top_route_16``, and the thread counts are the ones that the makefiles pin
(4 threads a stage, 12 for the top's detailed routing). The clone's layout
inputs are those of the commits that built the databases of the README.

1. Layout
===============================================================================

Both levels came out bit for bit equal to the databases that the README's
figures were measured on. Every stage database of the partition and of the
top was compared by SHA-256 with that of ``feed_route_8`` and
``top_route_16``. The partition's netlist, LEF abstract and slow, typical
and fast Liberty views are equal, and so are the top's final database and
netlist. The SPEF files differ in their ``*DATE`` line alone, and the GDS
files in their library and structure time stamps alone (1,584 bytes of the
partition's).

The stage times are listed below, from the stage stamps.

==================================  ============  ============
Stage                               arb_feed      arb_top
==================================  ============  ============
synthesis                           3 min 07 s    25 s
floorplan, scan swap and grid       2 min 49 s    1 min 54 s
global placement                    9 min 18 s    6 min 58 s
detailed placement                  2 min 27 s    (in placement)
clock tree                          6 min 12 s    7 min 47 s
scan stitch                         1 min 51 s    (in scan swap)
repair                              23 min 31 s   -
global route                        22 min 33 s   14 min 11 s
detailed route                      28 min 28 s   14 min 03 s
ECO                                 3 min 44 s    59 min 30 s
route fix                           -             9 min 46 s
final and GDS                       3 min 41 s    6 min 09 s
timing views                        2 min 51 s    -
total                               1 h 50 min    2 h 03 min
==================================  ============  ============

2. Sign-off and own checks
===============================================================================

The partition's sign-off run went beside the top's layout (``signoff run
signoff/arb_feed.toml -j 4``, 53 minutes) and gave SIGNOFF PASS with 28
checks passing. Its lock check was not applicable, because the locked
limits could not be read from the clone's place when the run started. Of
its 110 figures, 109 equal those of ``feed_signoff_10``, and the one that
differs is the RTL simulation's run time.

.. code-block:: text

   SIGNOFF PASS arb_feed: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Once the top was built, its sign-off run (``-j 6``, 58 minutes), the
hand-off set with its read-back (9 minutes), the scan checks (11 minutes)
and idle power went side by side. The top gave SIGNOFF PASS with 30 checks
passing, the lock among them. Of its 118 figures, 117 equal those of
``top_signoff_12``, and again only the RTL simulation's run time differs.

.. code-block:: text

   SIGNOFF PASS arb_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

``make handoff handoff-check`` passed every read-back of both levels. The
scan flush passed on every chain of the partition (8 chains, 8,749 flops)
and of the top (9 chains, 41,518 flops), and the broken chain failed as it
must. The four-state simulation of the RTL then stopped at its build:

.. code-block:: text

   rtl/top/host_merge.sv:114: error: A reference to a net or variable
   (`read_entry') is not allowed in a constant expression.
   xprop: FAIL, iverilog exited with 40

Icarus 13 cannot elaborate the host merge's select of a lane from its
packed entry array by a per-half-lane read pointer, which came in with the
pointer copies of 0f1072f, and the four-state run had not been repeated
since. The RTL stays as it is. The script now gives Icarus that one module
as Yosys elaborates it (2f54dae), and on it ``make xprop-rtl`` passes with
20 control outputs known in 165 samples while ``make xprop-broken`` still
fails. ``make xprop-netlist`` on the rebuilt netlists, run by hand after
the failure, passed with the same 20 outputs known.

The own checks other than idle power were run by hand into a folder of
their own while idle power ran (``make metrics`` with
``METRICS_BUILD=build/metrics_early``, then ``make metrics-ir
metrics-utilization`` once the top's report stood). Every figure equals the
README's, which came from ``metrics17``.

==================================  ==========================================
Check                               Result on the rebuilt databases
==================================  ==========================================
flat setup, SS, func and shift      +17.6 ps and +825.0 ps
flat hold, SS and FF, both modes    +4.9 ps and +3.7 ps
clock insertion, SS                 568.7 ps (clk), 577.4 ps (axil_clk)
clock spread, SS and FF             clk 92.1 and 68.0 ps, axil_clk 95.9 and
                                    54.8 ps
clock-gated flops                   99.95% (partition), 93.16% (top)
SLVT share                          7.90% (partition), 0.00% (top)
IR drop, both levels                2.118% + 0.420% = 2.538%
partition utilization               54.01% at the start, 61.27% as built
latency                             12 cycles
==================================  ==========================================

The run ended at 21:01:04 UTC, 5 h 24 min 44 s after its start, with
every own check at status 0 and the scan checks as its one failed step:

.. code-block:: text

   metrics: worst status 0, rows for signoff/pending in build/metrics/pending.txt
   failed: scan_checks
   real    324m43.640s

3. Not done in this run
===============================================================================

``make signoff`` did not pass as a whole, since its scan checks failed at
the four-state build. The fixed script has not yet run inside ``make
signoff``, and the sign-off runs of both levels with the release bars
(``--release``) have not been made at the release commit.

4. Idle power
===============================================================================

Idle power ran beside the top's sign-off run, with its window taken from a
run of the top's testbench alone (``signoff run --only design,bench``,
idle window 3,446 to 23,446 ns), and took 1 h 17 min with that run. It gave the figures
of ``idle_power_6`` again.

==================================  ============  ============
Figure                              SS            TT
==================================  ============  ============
standard cells, full load           94.200 mW     101.500 mW
standard cells, idle                11.520 mW     4.840 mW
idle ratio                          12.23%        4.77%
driver pins annotated               98.55%        98.55%
==================================  ============  ============
