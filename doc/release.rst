===============================================================================
Cataract-ARB release notes
===============================================================================

Release 1.0
===============================================================================

Status: not made. Both levels are signed off. The rebuild from an empty
build folder by ``make signoff`` (``release_build_1``, commit 5bee046)
produced both levels bit for bit equal to the signed-off databases, in
1 h 50 min for the partition's layout and 2 h 03 min for the top's (5 h
25 min in all, with the sign-off runs and own checks), and
its sign-off runs and own checks repeated the README's figures. The run
did not pass as a whole, because its four-state RTL simulation stopped at
the Icarus build (fixed at 2f54dae), and the sign-off runs with the
release bars have not been repeated at the release commit.

The figures of the README are those of the layouts built at commit
d47878d (``top_route_16`` on the partition of ``feed_route_8``), judged at
checkout 91eb11d, and rebuilt equal by ``release_build_1``.

Signed off
-------------------------------------------------------------------------------

==========  =====================================================  ==================
Level       Verdict                                                Run
==========  =====================================================  ==================
arb_feed    SIGNOFF PASS, 28 checks pass                           ``feed_signoff_10``
arb_feed    SIGNOFF PASS with the release bars, 29 checks pass     ``feed_release_1``
arb_top     SIGNOFF PASS, 29 checks pass, pending list empty       ``top_signoff_12``
arb_top     SIGNOFF PASS with the release bars, 30 checks pass     ``top_release_1``
==========  =====================================================  ==================

The project's own checks pass on the same databases: flat setup and hold
across both levels in both modes (setup +17.6 ps at SS, hold +4.9 ps at SS
and +3.7 ps at FF, ``metrics17``), clock insertion 568.7 ps and spread
92.1 ps at SS, IR drop of both levels 2.538% against 3%, idle power 12.23%
of full load at SS (``idle_power_6``), clock-gated flops 93.16% at the top
and 99.95% in the partition, and SLVT share 0.00% and 7.90%. The hand-off
set of both levels (``make handoff``) was made and read back
(``make handoff-check``), and every scan chain of the routed top flushes
(``scan16``).

Open
-------------------------------------------------------------------------------

* A full pass of ``make signoff`` with ``SIGNOFF_FLAGS="--release
  --record"`` at the release commit, on the rebuilt databases, with the
  fixed four-state simulation.
* Margins close to their limits: top hold +3.7 ps at FF
  (``top_signoff_12``), partition hold +0.59 ps at FF at the line inputs
  (``feed_signoff_10``), clock spread 92.1 ps against 100 ps at SS
  (``metrics17``).
* The partition's timing views are optimistic by up to 43.3 ps against the
  routed partition (``view_error_2``); the top's repair covers the error
  by margins, and the views are not corrected.
* The partition holds 3,457 hold buffers, against a goal of well under
  3,000 (``feed_route_8``).
* Mutants survive within the bars: 26 of 30 caught over all modules at
  the partition and 27 of 30 at the top, 18 of 20 in control logic at each
  level.

The README's 'Open items' gives each with its cause.
