===============================================================================
Hold margin at the partition inputs: flat_hold_margin_1
===============================================================================

Flat timing of both levels in ``metrics23`` (``release_build_9``, ae0a262)
missed hold at FF by 8.0 ps on 47 endpoints, in both modes, on the paths
from the top's line station registers into the parser input registers of
``u_feed0`` and ``u_feed2``:

.. code-block:: text

   worst hold path func_FF: feed_a_tdata[40]_reg/QN ->
       u_feed0/g_line[0].u_parser.in_data[40]_reg/D
   MISS  flat hold func FF: WNS -8.0 ps, TNS -137.9 ps, 47 endpoints (limit 0)

The top's sign-off, which times the same paths through the partition's
views, passed them (worst hold +3.38 ps at FF, ``top_signoff_20``).

1. Cause
===============================================================================

``write_timing_model`` sets the constraints' derates aside, so the
partition's hold requirement at an input leaves out the 5% derate on the
capture clock and data paths inside the partition. ``view_error_2``
measured this error at 16.5 ps at FF on the line inputs. The top ECO's hold
sessions add margin only where a partition output launches (28 ps of hold
uncertainty at the registers that partition outputs reach, in the slow
sessions), and none where the top drives a partition input.

2. Fix
===============================================================================

The top ECO's fast hold sessions (``hold`` and ``hold2``) set 24 ps of hold
uncertainty, the clock's 8 ps and 16 ps for the view's error, on the four
partition clock pins, where the views' input hold checks take their clock.
The sessions at SS, the setup sessions and sign-off keep the clock's 8 ps.

3. Trial
===============================================================================

The top ECO and the stages after it were run again with this change in the
checkout of ``release_build_9``, on its databases (``feed_route_17`` and
the detailed route of ``top_route_24``), and flat timing of both levels was
taken on the result. The top's sign-off was not run on it.

===============================  ===================  ===================
Figure                           ``metrics23``        ``flat_hold_margin_1``
===============================  ===================  ===================
fast hold session, endpoints     not read             784
fast hold session, buffers       144                  168
flat hold, FF, both modes        -8.0 ps (47)         +7.1 ps (0)
flat hold, SS, both modes        +8.0 ps              +16.6 ps
flat setup, SS                   +7.2 ps              +7.2 ps
===============================  ===================  ===================

The change is kept in the top ECO.
