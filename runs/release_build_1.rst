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
checks passing. Its lock check was not applicable in this run, because the
clone stood where the locked limits could not be read; CI compares them.
Of its 110 figures, 109 equal those of ``feed_signoff_10`` and the one that
differs is the RTL simulation's run time.

.. code-block:: text

   SIGNOFF PASS arb_feed: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
