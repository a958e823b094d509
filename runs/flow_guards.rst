===============================================================================
Flow guards find unconnected placement buffers
===============================================================================

The partition's global and detailed placement stages now end with guards
(``flow/arb_feed/flow_checks.tcl``) that stop the stage on an SDC name that
matches nothing, an unconstrained endpoint, an input without a delay, an
output without a required time, an illegal macro (not fixed, outside the
core, off the manufacturing grid or overlapping another) or a supply pin
off its net. On their first run against the placed database of run
``feed_place_u2`` they failed:

.. code-block:: text

   flow_checks: 21690 supply pins unconnected, first: place13896/VDD

Global placement and ``repair_design`` had added buffers without joining
them to the supply nets, and the detailed placement database had them too.
The stages now run ``global_connect`` before the guards, and ``check_power_grid``
then finds every shape of VDD and VSS connected on the legalized database.

The first version of the constraint guard also stopped on the eight
``scan_in`` ports, which had no input delay in the functional SDC. They now
take the budget of the other ports. Outputs held constant (the scan outputs
before stitching, and ``gap_unit`` bits 2:1 at two units) have no timing
path and are not faults.

Each guard was seen to fail once on a scratch copy of the database:

==========================================  ===================================
Bad input                                   Guard's message
==========================================  ===================================
SDC naming ``line_c_tdata*``                matches nothing for 1 names
output delay of ``egr_tvalid`` removed      1 outputs without a required time
two line-buffer SRAMs at one place          macros ... overlap
database before ``global_connect``          21691 supply pins unconnected
==========================================  ===================================
