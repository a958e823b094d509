===============================================================================
Loss marks in the arbiter: lost_marks_1
===============================================================================

The first repair of the loss after a true gap (record ``rtl_repair_1``)
kept one run of sequences lost for space per line and unit. A loss that did
not extend the run started a new one only once E had passed the old run,
and was dropped otherwise. The losses of one wait need not form one run. As
a queue frees one entry at a time after the gap, a line stores one message
and loses the next few, and a later wait can begin before E has passed the
first wait's run. Each dropped loss then costs a full gap timeout while both
queues fill again, and the cascade of release 1.0 returns.

1. Mend
===============================================================================

The arbiter keeps, per line and unit, beside the run register:

=================  ============================================================
Register           Meaning
=================  ============================================================
``run_clean``      the run began one past the unit's last stored message on
                   the line, and nothing of the unit was stored since
``after_store``    the line's last event of the unit was a store
``store_next``     bits 15:0 of one past the last stored sequence
``run_marked``     a stored message carries the run's mark
``mark_stale``     marks queued before a load or disable are not used
=================  ============================================================

A stored message one past a clean run is marked in its queue word (the spare
bit 63 of the SRAM word and the staging registers). Every sequence between
the two stored messages was then lost on that line. A loss one past a
stored message that marked the old run starts a new run whatever E. A
marked head of the unit whose verdict is ahead shows E as lost on that
line, so the unit skips to the nearer end without the timer when both lines
agree. The parser is unchanged from the release 1.0 repair.

A first form tracked each unit's last sequence in the parsers. Its
synthesized partition grew by 184.5 um2 and the die came to 26,148 um2
against the outline of 25,900, so it was replaced before layout. The final
form synthesizes to 13,359.66 um2 (13,356.07 before) and the floorplan keeps
the 160.65 um square.

2. Tests
===============================================================================

The case file ``lost_runs``, included from the recovery run, sends one
message missing on both lines at half the line rate, unit 0 alone and the
gap timeout at 1,024, in packets of ten every 46 cycles. The missing message
takes each of the ten positions of its packet with line B 9 cycles behind,
and positions 8 and 6 again with line B 8 and 10 cycles behind. A second
part sends blocks of 16 to 80 bytes at 70% of the line rate in bytes with
eight placements of the missing message. Each part requires ``A_OVERFLOW``,
``B_OVERFLOW`` and ``U0_GAPS`` of every feed to stay unchanged from 6,000
(8,000 at 70%) cycles after the start until the traffic has drained.

On commit aaa91dc (the first repair) with this testbench and case file,
one part of the case file at a time, except ``lost_runs_old_1``, which ran
the whole file and stopped at its first failure. The runs ``lost_runs_old_4`` and
``lost_runs_old_5`` used a build of the testbench with one added print of
each kept register value.

============================  ==================================================
Part                          Result on aaa91dc
============================  ==================================================
positions 1 to 4              FAIL, feed 2 (position 3) line A overflow rose
                              from 259 to 1,601 (``lost_runs_old_1``)
positions 5 to 8              PASS (``lost_runs_old_2``)
positions 9, 10, 8 and 6      FAIL, feed 2 (position 8, lag 8) line A overflow
                              rose from 198 to 1,540 (``lost_runs_old_4``)
70% of the line rate          FAIL, feed 0 line A overflow rose from 60 to 364
                              (``lost_runs_old_3``)
============================  ==================================================

The eighth position fails on aaa91dc with line B 8 cycles behind. With 9
cycles it does not, in this testbench: a probe with the missing message at
the eighth position and lags 0 to 11 on one feed each (``lost_runs_old_5``)
showed the cascade at lag 8 alone (about 1,540 messages lost on each line
and 12 gap events), while the other lags lost 26 to 79 messages in the
first wait and no more. The probe stopped there on the scoreboard's
failure, so lags 12 to 15 did not run. The cycle at which a queue frees after the gap
differs by about a cycle from the input that first showed the fault, so
the lag that splits the losses differs too. The case file holds both lags.

3. Mutants and coverage
===============================================================================

On the mend at 49450da, the top's mutant sample left one survivor in the
new logic: top mutant 98 loads ``run_next`` of feed 3, unit 0, line A on
the cycles without a recorded loss instead of with one. Since the parser
holds its last lost sequence, that register then follows every later loss
of its line, of either unit and recorded or not. The kept-run scenario of
``true_gaps`` built its runs on unit 0 in feed 0 and unit 1 in the other
feeds, and no line lost anything after the run that the run had to
ignore, so the mutant passed. A scratch copy of the RTL that can put the
mutation on any of the 16 such registers passed the gaps run at all 16.

The scenario now runs a second time with the units and the kept lines
swapped, and in both rounds each line also loses messages that the run
must not record: on the kept line, a message of the other unit carrying
the main unit's missing sequence and a repeat of the main unit's first
message after the single loss, and on the other line the other unit's
next message after the run. All 16 positions of the mutation then fail
the gaps run, and mutant 98 fails with:

.. code-block:: text

   BENCH FAIL cycle 164468 test gaps: feed 3 gap events over a run kept past
   a single loss, second round rose from 4 to 4, expected a rise of 1

``signoff run --only lock,design,bench,coverage,mutants`` at 134aff5:

==========  ========  ==================  ===================  ===============
Level       Bench     Coverage            Mutants              Run
==========  ========  ==================  ===================  ===============
arb_top     15 of 15  99.17% / 98.64%     27 of 30, 18 of 20   ``so_top_fn2``
                                          in control
arb_feed    15 of 15  99.89% / 99.37%     26 of 30, 19 of 20   ``so_feed_fn2``
                                          in control
==========  ========  ==================  ===================  ===============

The survivors are those of the release runs under new numbers (record
``bench_mutants``): top 1, 16, 26, 90 and 112, and partition 1, 7, 10, 20
and 101. At 49450da the same checks (``so_top_fn``, ``so_feed_fn``) had
passed with 17 of 20 control mutants caught at the top, 98 among the
survivors.

4. What was not checked
===============================================================================

* The adjacency tests compare bits 15:0. A line that skips exactly a
  multiple of 65,536 sequences next to a run could mark a message wrongly.
  Lines that carry a unit's messages in order never do.
* Marks queued before a load of E or a disable of their unit are not used
  until that queue has been empty, so such a unit can wait a full timeout
  for a run that those marks describe.
* A run that did not begin one past a stored message is known only while
  it stays in the register. A later loss that neither extends it nor
  follows a marked store is dropped until E has passed it.
* No formal proof covers the marks. They are checked by the testbench
  alone.
