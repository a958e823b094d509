===============================================================================
RTL repair after release 1.0: rtl_repair_1
===============================================================================

Three faults of the release 1.0 RTL were shown by inputs at the pins, and
each was repaired in the RTL with a test that fails on the release RTL and
passes on the repair. The repair is commit 4360b11 with a9fda9a, and the
tests are the ones merged at ced0f37. Every test run below is a run of the
top-level testbench under ``signoff run --only lock,design,bench``, or of
the four-state reset simulation (``make xprop-rtl``).

1. Slave outputs at power-up
===============================================================================

``clear_delay`` in ``clock_reset`` has no reset. When it starts with ones,
the divider is cleared before ``axil_clk`` has an edge, and the slave's
readies and valids keep their power-up values through the reset and up to
the first ``axil_clk_out`` edge after it. The four-state check, taken again
from the specification's copy, fails on the release RTL (447aafc):

.. code-block:: text

   output              unknown in reset  not low in reset  unknown after reset  first unknown cycle
   axil_awready        20                20                6                    32
   axil_arready        20                20                6                    32
   axil_rvalid         20                20                6                    32
   axil_irq            20                -                 6                    32

Two gate registers on ``clk`` now force the readies and ``axil_irq`` low
under either reset and the valids under the AXI4-Lite reset. They load
only at edges where ``axil_clk`` rises, or while the divider stays cleared
through the next edge, so their paths to the AXI4-Lite outputs take two
``clk`` cycles. The constraints say so with a multicycle path, which
``make proof-gates`` proves by k-induction (depth 12) from any register
state once the divider has been cleared. ``make proof-gates-broken``, on a
copy whose gates may load on the last cleared edge, fails at step 2 as it
must. A first version took the divider's own register as data instead of a
copy, and was dropped because the partition's synthesis stamp hashes the
shared ``rtl/common`` folder and the change would have rebuilt the
partition.

On the repair, every control output is known from the release on and the
five readies and valids are low in all 20 reset samples (``xprop_27``).
The check still fails one finding, its read of feed 0 ``GAP_TIMEOUT``,
which returns 0x400 against the check's constant of 4,096 (section 3). It
stands in ``signoff/pending``.

2. Responses dropped by a core reset
===============================================================================

``slave_reset``, which a core reset alone raises, cleared the valids, the
error flag and the read data while the pending-access flags stayed set, so
IDLE offered SLVERR in place of the response that the master had not yet
taken. The new steps ``held_read`` and ``held_write`` of the resets run
hold RREADY or BREADY low across a 10-cycle core reset. On the release RTL:

.. code-block:: text

   held read of feed0.A_PACKETS: offered OKAY 0x5 at cycle 3776, RVALID low
   at the master's edge at cycle 3782
   held write of feed3.GAP_TIMEOUT: BVALID low at the master's edge at cycle 298

A response in WRITE_RESPONSE or READ_RESPONSE is now kept through a core
reset alone until its handshake, and the read data is cleared only by the
AXI4-Lite reset. On the repair the read's OKAY 0x5 stands at every master
edge through the clock stop and is taken at cycle 7682.

3. True gaps under load
===============================================================================

With a reset timeout of 4,096 cycles a wait outlasts the 256-entry queues
above 0.056 messages per cycle and line, and the messages lost for space
on both lines become a new true gap once E reaches them. The new case
``true_gaps``, included at the head of the gaps run, holds three loads on
every feed:

* 18% of the line rate (packets of ten 16-byte blocks every 115 cycles,
  line B 9 cycles late, 8,000 messages, one missing on both lines), with
  ``GAP_TIMEOUT`` at its reset value: no ``OVERFLOW`` and one gap event of
  count 1 are required.
* the same at half the line rate with ``GAP_TIMEOUT`` 1,024: ``OVERFLOW``
  and ``GAPS`` read 8,000 cycles in and at the end must be equal.
* both lines full of 16-byte blocks, ``GAP_TIMEOUT`` 4,096 and one host
  stall of 600 cycles: the same rule from 8,000 cycles after the start.

``GAP_TIMEOUT`` now resets to 1,024, and each line keeps, for each unit, a
run of consecutive sequences lost for space. A unit whose E lies in the
runs of both lines skips them within 8 cycles with a gap event. The
figures of each feed, alike in all four, are listed below.

==============================  ===============================  ==============================
Load                            Release RTL                      Repair
==============================  ===============================  ==============================
18%, reset timeout              3,024 of 8,000 lost per line,    none lost, one gap of count 1,
                                17 gap events, 4,859 of 7,999    7,999 emitted
                                emitted
half rate, timeout 1,024        359 lost and 3 events at cycle   54 lost per line, 2 events
                                8,600, then 4,940 (A) and 4,936  (55 sequences), no change
                                (B) lost and 24 events           after cycle 8,600
full rate, 600-cycle stall      2,171 to 2,277 lost at cycle     35 (A) and 30 (B) lost, one
                                9,700, then 4,681 (A) and 4,674  event per unit, no change
                                (B) of 7,200                     after cycle 9,700
==============================  ===============================  ==============================

A first version of the run rule let any loss that did not extend a run
start a new one. The single losses that follow a long run while a full
queue frees and refills would then replace the run before E reached it,
and the unit would fall back to the timer. A loss now starts a new run
only when the line has none or E has passed the old one (a9fda9a). The
last scenario of ``true_gaps`` tells the two rules apart: with
``GAP_TIMEOUT`` at 0xFF_FFFF, a run lost on both lines is followed by one
loss on a single line that does not extend its run. On a copy of the RTL
with the first rule the gaps run fails ("feed 0 gap events over a run kept
past a single loss rose from 4 to 4, expected a rise of 1"), and it passes
on the repair. The scenario uses unit 0 in feed 0 and unit 1 in the other
feeds, with the kept line A in feeds 0 and 2 and B in feeds 1 and 3.

4. Mutants and coverage
===============================================================================

The mutant sample of the repaired RTL left two survivors that the bench
could not tell apart at first, and both got a better test:

* A strobe-error write whose immediate SLVERR is removed is answered late
  through the pending-write flag, after the master's BREADY. The bench's
  master raised its ready a fixed time after acceptance, so it never saw
  the slave wait for BREADY. ``response_delay`` now takes ``valid``, with
  which the master raises its ready only after the valid, and fails when
  no valid comes within 256 ``axil_clk`` cycles. The mutant then fails the
  registers run at cycle 9530 ("write of 0x0014 without BVALID for 256
  cycles while BREADY is low").
* ``run_next`` loaded on the cycles without a loss instead of with one
  (unit 1, line B, feed 2) differs only when another unit's loss on the
  same line is ahead of this unit's E. The kept-run scenario now makes the
  other unit lose ahead on every feed, and the mutant fails the gaps run
  at cycle 157948 (feed 2 unit 1 sends 0x…0191 where 0x…0187 is due).

With both tests, ``signoff run --only lock,design,bench,coverage,mutants``
at the top caught 27 of 30 mutants over all modules and 18 of 20 in the
control logic, with 99.16% line and 98.61% branch coverage. The survivors
(1, 16, 26, 90 and 112) are those of the release runs under new numbers,
with the reasons given in the record ``bench_mutants``.

5. What was not checked
===============================================================================

* The held write cannot show that the write took effect, because the core
  reset returns ``GAP_TIMEOUT`` to its reset value. Only the held OKAY
  response is checked.
* In the full-rate stall, the reference model accepts any loss for 5,000
  cycles from the stall, and only the register reads after that window
  are strict.
* The model judges that E has passed a run by its own E, which moves at
  once, while the design's E moves a few cycles later. A loss that arrives
  just as E passes a run could be judged differently by the two, and no
  test reaches that case.
* At full rate each gap move stalls resolution for its three cycles, and
  with the queues full a few more messages can be lost then on a single
  line. Such losses are recovered from the other line. Where they fall on
  the same sequence on both lines they make a new run, which is skipped
  in turn. The stall run shows no loss after its backlog has drained.
