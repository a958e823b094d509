===============================================================================
Cataract-ARB release notes
===============================================================================

After release 1.0
===============================================================================

Three faults of the release 1.0 RTL were repaired, and two faults of that
repair after it, each with a test that fails on the RTL before its repair
and passes after it (design review table, rows C30 to C32, C37 and C45):

* At power-up the AXI4-Lite slave's readies and valids could show their
  power-up values through the reset and at the first ``axil_clk_out`` edge
  after it. They and ``axil_irq`` are now forced low in reset.
* A response offered when a core reset alone arrived was dropped and
  offered again as SLVERR. It now stays offered until it is taken.
* One true gap under moderate load lost about a third of a feed's messages
  while the load lasted. ``GAP_TIMEOUT`` now resets to 1,024. Each line
  records its losses of a unit as spans between its stored messages, the
  open span in registers and each closed span as a mark on the stored
  message that closes it, and reads a closed span from the line's oldest
  queued message of the unit, whatever units stand at the heads. A unit
  skips a sequence that one line lost and the other lost or passed without
  waiting for the timer, so after a true gap every message lost for space
  is skipped, in any number, and only the true gap waits (interface
  specification, 'Gaps').

A four-state simulation of the top's outputs fails on any output bit that
floats and on RTL scan outputs that do not read low. CI runs it on the RTL
and on a copy whose ``scan_out[7:0]`` is left undriven, which the two-state
testbench reads as the 0 that the RTL gives (``ports_rtl_1``).

The repaired design is not signed off, and no release is made of it. Its
latest rebuild from an empty build folder, ``make signoff`` at fb76443
(``release_build_12``), failed the partition's sign-off on routing (one
marker, which the route fix stage of f27eae7 clears), static drop (0.763%
against 0.5%) and the register check, and its top reached GDS without its
sign-off, missing flat hold at FF by 7.7 ps (``flat_trial_12``). The last rebuild of both levels that finished, at ae0a262
(``release_build_9``, on the RTL before the loss spans), gave SIGNOFF PASS
at both levels and every own check but flat hold across both levels at FF.

Release 1.0
===============================================================================

Release 1.0 is commit 9c3c2f2, tagged ``release-1.0``. Its figures are
those of the README: the layouts were built at commit d47878d
(``top_route_16`` on the partition of ``feed_route_8``), rebuilt bit for
bit equal from an empty build folder by ``make signoff`` at 5bee046
(``release_build_1``, 3 h 54 min of layout), and judged with the release
bars at 9c3c2f2 by ``make signoff SIGNOFF_FLAGS=--release``
(``release_build_2``), which repeated every figure of the README. No layout
input changed between 5bee046 and 9c3c2f2. Later commits hold records,
documents and one testbench step, which pins down the overflow rule
(``so_top_overflow``).

Signed off
-------------------------------------------------------------------------------

==========  =====================================================  ======================
Level       Verdict                                                Run
==========  =====================================================  ======================
arb_feed    SIGNOFF PASS with the release bars, 29 checks pass     ``release_build_2``
arb_top     SIGNOFF PASS with the release bars, 30 checks pass     ``release_build_2``
arb_feed    SIGNOFF PASS, 28 checks pass                           ``feed_signoff_10``
arb_top     SIGNOFF PASS, 29 checks pass, pending list empty       ``top_signoff_12``
==========  =====================================================  ======================

In ``release_build_2`` the lock and record checks pass at both levels, and
the top's check ``levels`` takes the partition's passing verdict on the
same GDS. The project's own checks pass on the same databases: flat setup
and hold across both levels in both modes (setup +17.6 ps at SS, hold
+4.9 ps at SS and +3.7 ps at FF), clock insertion 568.7 ps and spread
92.1 ps at SS, IR drop of both levels 2.538% against 3%, idle power 12.23%
of full load at SS, clock-gated flops 93.16% at the top and 99.95% in the
partition, and SLVT share 0.00% and 7.90%. The hand-off set of both levels
was made and read back, every scan chain of both levels flushes, and the
four-state reset simulation passes on the RTL and on the netlists.

What the release holds: the RTL, constraints, flow and scripts that build
both levels and their hand-off set (``make signoff``, ``make handoff``),
the testbench and its case files, the interface specification, design
plan, design review and integration notes, and the run records. The
layouts and views are built, not committed.

Open
-------------------------------------------------------------------------------

Nothing is open in the sign-off: both levels pass with the release bars
and ``signoff/pending`` is empty. Below the limits or outside the sign-off:

* Margins close to their limits: top hold +3.7 ps at FF
  (``release_build_2``), partition hold +0.59 ps at FF at the line inputs
  (``release_build_2``), clock spread 92.1 ps against 100 ps at SS
  (``release_build_2``).
* The partition's timing views are optimistic by up to 43.3 ps against the
  routed partition (``view_error_2``); the top's repair covers the error
  by margins, and the views are not corrected.
* The partition holds 3,457 hold buffers, against a goal of well under
  3,000 (``feed_route_8``).
* Mutants survive within the bars: 26 of 30 caught over all modules at
  the partition and 27 of 30 at the top, 18 of 20 in control logic at each
  level (``so_feed_mut``, ``so_top_mut``).
* The testbench checks latency against the limit only (sign-off's record
  check holds the measured 12 cycles). At release 1.0 it did not pin down
  the overflow rule of the interface specification; a step added after the
  release does (``so_top_overflow``).
* No single run has both rebuilt the layouts from an empty build folder
  and passed every later step: ``release_build_1`` did the first at
  5bee046 and stopped at the four-state build, and ``release_build_2``
  did the second at 9c3c2f2 on its databases.

The README's 'Open items' gives each with its cause.
