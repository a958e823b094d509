===============================================================================
Mutant survivors of the release runs
===============================================================================

The mutant checks of ``feed_release_1`` and ``top_release_1`` left four
survivors over all modules at each level, three in the partition's control
logic and two in the top's. Each was read against the RTL and the interface
specification, and every run of the bench was repeated with the mutant on
while the top's outputs were compared cycle by cycle with the unmutated
design. Two break a stated behaviour that no run reached, and the bench now
catches both.

Partition control mutant 97 inverts the parser's registered block start, so
a word that finds no space no longer stops the rest of its message. A message
whose first words meet a full buffer, and whose last words fit once the heads
ahead of it have left, is then queued with words missing. The malformed run
now frees space on each line of every feed while a 1,450-byte message
arrives. The RTL drops that copy, which costs one ``OVERFLOW`` inside the
reference model's margin, and delivers the copy from the other line. The
mutant delivers the damaged copy:

.. code-block:: text

   BENCH FAIL cycle 23821 test malformed: feed 0: unit 0 seq 0x1234000308:
   payload byte 80 is 0x18, expected 0xbc

Top mutant 29 drops line A from ``heads_known`` in feed 2. A unit that waits
on a head of line A alone, before a search pass has read that head, then
loses its gap timer whenever a load of E leaves the head without a verdict
for a cycle. The gaps run now sends a unit's lost message early in a pass of
a 251-entry queue and loads E of the other unit meanwhile (``loads_wait``).
On the RTL the gap comes 388 cycles after the timer expiry against a bound of
540. The mutant's run gives 645 cycles in feed 2:

.. code-block:: text

   BENCH FAIL cycle 40613 test gaps: feed 2 unit 0: record after the gap at
   cycle 39505, 645 cycles after the timer expiry, expected 38860 to 39400

The remaining survivors change nothing that the interface specification
fixes at the pins. Each is listed below with the reason.

==================  =============================================================
Mutant              Reason
==================  =============================================================
partition 1         Line A's buffer is busy only while the parser or egress is,
                    and the gate's registered enable adds a cycle.
partition 7         The root gate stays open, except for one edge after a
                    one-cycle wake when nothing is busy. That beat is then
                    handled a cycle late, within the latency bound.
partition 10        The partition runs on the falling edge, so its outputs
                    reach the top a cycle early (latency 11 instead of 12). The
                    specification bounds these delays without fixing them.
partition 19        The moved free count is used only in the cycle that
                    pushes a descriptor, and no word of the next message is
                    checked then, since a block takes at least two beats.
partition 101       Line A's buffer reads as busy, so the gate never closes.
partition 108       The unit register always equals the declared unit when a
                    gap is applied, because that unit stays the lowest
                    eligible one, or is disarmed, in the cycle between.
top 1               Feed 0's event is loaded on the same edge as before and
                    seen as accepted a cycle later. In the closest case run,
                    all four feeds expiring twice at once, feed 0 offered its
                    next event 13 cycles after the last and its register was
                    free after 8.
top 16              Feed 2's root gate never closes.
top 25              A stale egress rank lowers line B's space limit for one
                    cycle, three edges after reset, before any word can be
                    checked.
top 90              Feed 2's gate can miss one edge while a packet's last beat
                    is in the parser, and the record leaves a cycle late.
top 111             A length field in a packet's last beat makes it malformed
                    with either test, and the next packet overwrites the
                    state that differs.
==================  =============================================================

The figures before and after are listed below, with the bench's total run
time over its twelve runs.

====================================  ============  ============
Figure                                Before        After
====================================  ============  ============
partition, all modules                26 of 30      26 of 30
partition, control logic              17 of 20      18 of 20
top, all modules                      26 of 30      27 of 30
top, control logic                    18 of 20      18 of 20
bench run time, twelve runs           10.8 s        11.7 s
====================================  ============  ============

The two counterexamples of the protocol models that were not yet shown to
be repeated were checked the same way, on a copy of the RTL with one rule
changed. The stalls run fails when the free pointer stops at the oldest
unread command of the line in emission order (``free_order``), and the
blocking run fails when written descriptors are not compared with E[u]
(``behind_pass``). Both runs pass on the RTL.

The runs were ``signoff run --only lock,design,bench,coverage,mutants -j 3``
on each level (``so_feed_mut`` and ``so_top_mut``). The lock check gave
"not applicable" in the checkout that these runs used, and CI runs it.
``make test`` was not run with them, since its chains take more threads
than the machine had free beside a layout run.

The ``loads_wait`` step depends on the phase of the search pass at which the
lost message arrives. Its ``wait 117`` puts the arrival about 15 cycles into
a pass of the long queue, a value read from this run's history, so a change
of the queues' timing can move the arrival out of the window that the
mutant needs, and the step would then pass without testing it.


Overflow rule
===============================================================================

After release 1.0 the malformed run gained a step that holds the overflow
rule of the interface specification ('Acceptance') exactly, where the
reference model's 24-word margin had accepted either outcome. On each feed
the host is stalled and four 1,450-byte messages of one line hold egress,
so the other line's words stay taken. Five 1,450-byte messages and a
912-byte one fill its 512 words, and a 14-byte message must then raise
that line's ``OVERFLOW`` by exactly 1. The host is released 300 cycles
before a further 1,450-byte message starts, and that message must raise
``OVERFLOW`` by exactly 1 again, since its first words find the buffer
full. The other line then carries the lost messages, and the scoreboard
passes.

The release time was set from trial runs on the RTL. A one-word message
sent 340 cycles after the release was still lost and one at 360 cycles
fitted, because the staging FIFOs drain their stored words before egress
reads the buffer again. The long message's first word therefore meets a
full buffer, space frees about 60 cycles into it, and its last byte comes
about 184 cycles in. The step does not itself show that space freed
before that last byte, so a change of the staging FIFO or egress depths
can make it pass without telling the two rules apart. With the four final
``rise`` steps set to expect 0, the run fails as it must:

.. code-block:: text

   BENCH FAIL cycle 28102 test malformed: feed 0 line A overflow after space freed rose from 47 to 48, expected a rise of 0

A reference model that frees the held space at the release, and so judges
the message at its last byte, still passes the scoreboard within its
counter ranges, so the ``rise`` steps are what fix the rule.

==================================  ===============  ===============
Run (f5d3445)                       Verdict          Time
==================================  ===============  ===============
``so_top_overflow`` (bench)         15 of 15 pass    165 s
``so_feed_overflow`` (bench)        15 of 15 pass    174 s
``so_top_overflow_mut`` (mutants)   27 of 30, 18 of  1,084 s
                                    20 in control
==================================  ===============  ===============

The runs were ``signoff run --only design,bench`` at each level and
``--only design,bench,mutants`` at the top, with 4 threads. The survivors
are those listed above (1, 16, 25, 90 and 111). The malformed run grew
from 27,472 to 32,324 cycles, and every recorded bench figure is unchanged
(``bench_cycles`` 27,692, 0.9836 messages a cycle, 12-cycle latency).
Coverage and the gate-level simulations were not run with these three runs; the CI rehearsal at 62de227 ran coverage and mutants at both levels and passed.
