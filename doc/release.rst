===============================================================================
Cataract-ARB release notes
===============================================================================

Release 1.0
===============================================================================

Status: not made. Both levels are signed off, but the release also asks
for a rebuild of both levels and of every figure of the README from an
empty build folder by ``make signoff``, with its duration, and that
rebuild has not been run.

The figures of the README are those of the layouts built at commit
d47878d (``top_route_16`` on the partition of ``feed_route_8``), judged at
checkout 91eb11d.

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

* The rebuild of both levels from an empty build folder by ``make
  signoff``, and its duration, which the release asks for.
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
