===============================================================================
Loss records as spans between stored messages: loss_spans_1
===============================================================================

The loss records of record ``lost_marks_2`` kept one run of consecutive
losses per line and unit in registers, and marked a stored message only
when every arrival since the previous stored one was a loss one past the
arrival before. A message that the line never carried stopped both. When
each line missed a different message among the losses of one wait, every
loss of a line after its own miss was recorded nowhere until E passed the
line's run, so the higher miss waited for the gap timer a second time and
both queues filled again.

1. Input and failure
===============================================================================

The input is that of the new case file ``both_line_misses``, whose first
round gives feed 0 exactly this input: unit 0 alone, ``GAP_TIMEOUT`` at its
reset value, 6,000 messages as 16-byte blocks in packets of ten every 46
cycles on each line, line A 4 cycles behind, message 310 missing on both
lines, 573 on line B alone and 587 on line A alone. With E held at 310 both
lines lose from 567 on. The other feeds take other skews and miss
positions, the second round puts two misses on each line, and the case
file ``repeated_line_misses`` holds four such true gaps per feed in one
stream. Every round requires one pause of the records longer than the
timeout per true gap, and no rise of ``OVERFLOW`` or ``GAPS`` from the end
of the last backlog to the end of the traffic.

On commit 1eee022 every new case fails on every feed. The first failures
were:

===========================  ==========  ===========================================
Case (run)                   Cycle       First failing step
===========================  ==========  ===========================================
``line_misses_both``         10,784      feed 0 line A ``OVERFLOW`` 72 to 234 after
(``drain``)                              the backlog, expected no rise
``both_line_misses``         29,198      feed 0 line A ``OVERFLOW`` 42 to 196
(``blocks19``)
``repeated_line_misses``     8,500       feed 0 line A ``OVERFLOW`` 68 to 222 after
(``stalls``)                             backlog 1
===========================  ==========  ===========================================

In copies of each round for one feed at a time, line A lost 130 to 164 more
messages after the backlog on every feed, ``GAPS`` rose from 3 to 5 or 6,
each round showed two pauses longer than the timeout in place of one, and
``repeated_line_misses`` eight in place of four.

2. Mend
===============================================================================

A line's losses of a unit between two of its stored messages now form one
span, from one past the earlier stored message to one below the later, and
every sequence in it counts as lost on that line, one that the line never
carried included. Since a line carries a unit's messages in order, the line
can deliver none of them. Per line and unit the arbiter keeps:

================  =============================================================
Register          Meaning
================  =============================================================
``stored_any``    a message of the unit was stored since the last clear
``span_open``     the line has lost messages of the unit since its last store
``span_first``    one past the last stored message, or the first loss when
                  none was stored since the clear
``span_next``     one past the last loss
``mark_stale``    marks queued before a load or disable are not used
================  =============================================================

The store that closes an open span is marked in the queue, as before. A lost
or stored message that is not ahead of the line's last arrival of the unit
leaves the span unchanged. E is skipped without the timer when it lies in
one line's open span or behind its marked head, and the other line has it
in a span or has a head of the unit ahead of it. The records take fewer
registers than the run and its chain (80 bits of sequence per line and
unit against 96).

Global placement of the partition at a768c51 read -33.3 ps at SS from
``expected[64]`` into ``g_lost[1].jump_next[20]``, against -12.7 ps at
ae0a262, because the span test selected the two lines' ends ahead of a
40-bit subtract. At e5810c3 the four orders of the two span ends and the
two heads are formed beside the span test, which only selects among them,
and global placement reads +29.8 ps (``span_place_2``; ``span_place_1`` at a768c51).

3. Results
===============================================================================

The reference model of the testbench was brought to the same rule
(70ec189). On the mended RTL (558e5a7, ``bench_mend3``, and e5810c3,
``bench_mend4``) every run of the sign-off bench and the cases ``wrap``,
``true_gaps``, ``lost_runs`` and ``run_starts`` pass. The run ``bench_mend``
at a768c51 gave these gap events on feed 1 with the input above:

.. code-block:: text

   gap unit=0 E=310 dist=1 jump=0     (timer, at 3,433 ns)
   gap unit=0 E=567 dist=43 jump=1    (skip to 610, at 3,952 ns)

Line A lost 42 copies, 567 to 609 without 587, and no gap event, loss or
pause followed. A skip now reaches over several of the old rule's runs in
one event, so the cases no longer count the gap events of skips over lost
messages (``line_misses`` gave two events per feed by the end of each
backlog where the old rule gave three).

The partition's mutant check at e5810c3 (``span_mutants_1``) caught 25 of 30
against 26: the order of line A's open-span end and line B's head survived
with bit 16 of the span end stuck at 1. The case ``span_ends`` (run
``registers``) holds line A's last losses as an open span while line B's
head lies above its end, and line A delivers the messages between after a
pause. On that fault, applied by hand to every unit, E jumps to line B's
head and the records of line A's late messages are missing (``span_ends_1``,
cycle 11,730, sequence 650 where 606 was expected). The mirror order, line
B's span end against line A's head, has no case of its own.

Not checked: a feed with several units at full load. A mark is read at the
line's head only, so a unit whose E lies in a closed span behind another
unit's waiting head waits for that head or for its own timer (interface
specification, 'Gaps'). No case holds it.
