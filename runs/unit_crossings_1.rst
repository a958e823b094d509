===============================================================================
Closed spans behind other units' heads: unit_crossings_1
===============================================================================

The loss spans of record ``loss_spans_1`` read a line's closed span only
from its head. The head had to be a message of the unit itself, so while
another unit's message stood at the head, the line counted as neither
having lost nor having passed E. With two units sharing each queue, the
heads can cross after a true gap: each line's head belongs to the unit that
the other line waits for. Both units then waited for the gap timer again,
both queues filled again, and the losses repeated.

1. Input and failure
===============================================================================

The case file ``unit_crossings`` (included from the run ``test=malformed``)
gives every feed units 0 and 1, ``GAP_TIMEOUT`` at its reset value, and
3,000 messages of each unit as 16-byte blocks on both lines, in packets of
ten, one packet of each unit in turn every 46 cycles. One message of unit 0
is missing on both lines. Line B lags by 37, 0, 33 and 40 cycles, and the
missing message is 206, 150, 255 and 300 on feeds 0 to 3. The counters are
kept 6,000 cycles after the traffic starts and must not rise to its end,
and each feed must show exactly one pause of unit 0's records longer than
the timeout and none of unit 1's.

On commit 48311e3 the case fails:

.. code-block:: text

   BENCH FAIL cycle 29630 test unit_crossings: feed 0 line A overflow after
       the backlog rose from 221 to 374, expected a rise of 0

In an uncommitted probe build of the same bench every feed fails. Feed 0
repeats the failure of the defect exactly (cycles from the first beat on
line A, sequences from each unit's first):

.. code-block:: text

   feed 0: {206,1} u0 @3342 (timer); {333,34} u0 @5224, {330,30} u1 @5234;
           {496,74} @7109, {490,70} @7127, {700,70} @7640, {696,74} @7663
   feed 1: {150,1} @2786; {280,29} @4670, {277,23} @4678; {437,73} @6560 ...
   feed 2: {255,1} @3626; {382,17} @5536, {380,10} @5544; {526,74} @6062 ...
   feed 3: {300,1} @4179; {430,25} @6076, {427,23} @6090; {586,74} @7992 ...

Five of the nine pairs of lag and missing message tried on 48311e3 passed
there, so the case keeps four pairs that fail.

2. Mend
===============================================================================

A line carries each unit in order, so the line's oldest queued message of
the unit ahead of E has its lowest queued sequence above E, and its mark
tells whether E lies in the span that it closes. Each line and unit now
keeps that message's sequence and mark (``found_seq``, ``found_after_loss``,
``found_valid``), taken from the first ahead message that a search pass
reads (the pass reads from the head), or from a descriptor written while
the pass has found none. The search word carries the mark bit from the
queue SRAM for this. A unit's records count (``found_known``) once a whole
pass has run with its E unchanged, and until E changes or E is found or
written. E is then lost on the line when that message is marked, and passed
when it exists, and the line's end for the skip is its sequence. The head
keeps serving at once when it is the unit's own message.

3. Result
===============================================================================

===================================  ====================  =====================================
Figure                               48311e3               fb76443
===================================  ====================  =====================================
``unit_crossings``                   FAIL, all four feeds  PASS
waits for the timer, unit 0, feed 0  3                     1
gap events, feed 0 (unit 0, 1)       4, 3                  skips of the wait's losses, then none
copies lost for space, feed 0        739                   none after cycle 4,200
partition die at the floorplan       26,218 um2            26,604 um2 (limit 27,200)
partition setup at global place      +29.8 ps              +38.9 ps
===================================  ====================  =====================================

On fb76443 the skips of the first wait's losses come at cycles 4,018 and
4,022, 3,463 and 3,467, 4,311 and 4,315, and 4,855 and 4,859 on feeds 0
to 3, and no copy is lost for space after cycle 4,200. Every one of the
twelve runs of the testbench passes with the case in place. The partition's
function checks at fb76443 (``fn_feed_x1``) pass with 99.79% of lines and
98.60% of branches covered and 26 of 30 mutants caught, 18 of 20 in control
logic.

4. Not checked
===============================================================================

* The testbench builds two units per feed, as the design does, so no case
  runs three to eight units.
* The reference model follows the rule, but it takes every arrival during
  a gap's expiry window as possibly lost, so it builds no span from a full
  wait's losses and accepts the skips as covering unseen records. The
  counter and pause checks of the case detect the fault, and the model's
  own skip from a message behind the head is taken in no case.
* Mutant 98 of the partition's mutant check at fb76443 (``fn_feed_x1``)
  survived. It makes a line-B search hit of unit 1 drop unit 0's records
  as well, which delays unit 0's skip to the end of a pass without such a
  hit. The case ``span_beside_hits`` (included from the run
  ``test=resets``) serves unit 1 by one line-B hit per pass while unit 0's
  oldest queued message ahead stands behind a unit-1 head on line A, and
  requires one pause of unit 0's records longer than the timeout. With the
  mutant it fails (two pauses, the second 1,239 cycles long), and the
  partition's mutant check on it catches 98 (``mutants_found_1``: 26 of 30,
  19 of 20 in control logic).
