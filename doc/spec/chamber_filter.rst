Chamber filter
--------------

In the phi image each group has a chamber filter between the refit and the
global coordinates. It keeps every SL segment only in its best chamber
candidate, in the same way as the SL ghost filter keeps every hit only in its
best segment. Two candidates duel when they share the SL1 segment or the SL3
segment, named by the ghost filters' ``id``.

The filter accepts one chamber candidate per core cycle. The refit delivers
at most one per BX, so the second cycle of every BX is spare. The filter
forwards every candidate it accepts at once and decides its fate two cycles
later. A candidate that loses, or an older one that it beats, is then
cancelled downstream by a kill message. The kill waits until the loser's
slot is about to leave, and is withheld if the late-kill table names the
candidate that beat it by then. A loser beaten after that point has its
kill sent after the same question to the table.

Entry
~~~~~

A candidate on the input in cycle c is accepted unless one of the following
holds, in this order:

- The late-kill table (see the output section) names its SL1 or its SL3
  segment. It is counted in ``entry_late_kills``.
- It cannot reach the scheduler in time, which is the case when
  ``(2 * (core_bx - stamp) + phase) mod 128`` exceeds 54 in cycle c. The
  scheduler takes items up to 59 cycles after phase 0 of the stamp's BX, and
  the filter and the global coordinates take 5. It is counted in
  ``late_drops``.

An accepted candidate gets the candidate identity ``cid``, which is the
number of accepted candidates modulo 32, and occupies history slot
``cid[3:0]`` whether it survives or not. It leaves as a coordinate item
(below) in cycle c + 1.

Duel
~~~~

The history holds the last 16 accepted candidates with their SL ids,
``quality``, ``chi2``, ``stamp``, ``cid`` and a valid bit. Candidate A is
better than candidate B when its quality is higher, or the qualities are
equal and its ``chi2`` is lower. On equal quality and ``chi2`` the older
candidate is better.

The filter behaves as if it took the candidates one at a time in entry
order. The verdict of the candidate accepted in cycle c is taken in cycle
c + 2 on the history as it stands at the start of that cycle:

- Every valid entry that has the candidate's SL1 id as its SL1 id, or its
  SL3 id as its SL3 id, shares a segment with it. At most two entries can
  share, one per SL, because any two candidates sharing a segment have
  already duelled.
- If any sharing entry is better, the candidate dies. Its slot is written
  invalid and one kill names the candidate itself.
- Otherwise it survives. Its slot is written valid, the sharing entries
  become invalid, and one kill names each of them.

Every kill is sent as described under Kills below.

At phase 0 of every BX an entry becomes invalid once ``core_bx - stamp``,
modulo 64, is 32 or more. No entry therefore outlives its slot, and an SL id
that the ghost filter has reused after 64 BX is never taken for the old
segment. An entry that reaches 32 BX in a phase 0 cycle still takes part in
a verdict taken in that cycle.

In the RTL the comparison runs in cycle c + 1 and the verdict in c + 2. The
candidate in the verdict stage is not yet in the history when the next one
is compared, so for history slot ``cid[3:0]`` of the candidate ahead the
compare stage takes the result of a comparison with the verdict stage
instead of the table. The compare stage also finds the slot of each
sharer, so that the verdict reads the sharer's rank at a registered
address. That slot is the one of the candidate ahead when the candidate
ahead survives and shares the segment, and otherwise the valid entry of
another slot that shares it. The valid bits are applied in the verdict stage,
where they already include the verdict of the candidate ahead.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cand_valid``, ``cand``
     - 1, 81
     - chamber candidate from the refit
   * - ``item_valid``, ``item``
     - 1, 89
     - coordinate item to the global coordinates, cycle c + 1
   * - ``killer_ids``, ``killer_named``
     - 14, 1
     - killer record of lane 0, and the table's answer
   * - ``kill_valid[1:0]``
     - 2
     - kill ports 0 and 1, one per lane
   * - ``kill_stamp[1:0]``, ``kill_cid[1:0]``
     - 2 × 6, 2 × 5
     - stamp and ``cid`` of the killed candidate

A kill names a candidate by its ``stamp`` and its ``cid``. The global
coordinates and the scheduler cancel a matching item in the cycle the kill is
on their kill input.

Kills
~~~~~

A late kill can come after the verdict in which its segment's candidate won,
so a kill is not sent at the verdict. It waits in the loser's history slot,
which points to a killer record written by the verdict in the verdict's own
slot. The record holds the candidate's SL1 and SL3 ids, except that when
the candidate dies each id that a better sharer shares with it is replaced
by that sharer's other id. Every id in the record is therefore an id of a
candidate that beat the loser. An id that the loser shares needs no
exception, because a late kill of it cancels the loser as well.

Kills leave through two lanes, one per kill port, and each lane asks the
late-kill table about its own killer record. A kill is due from phase 1 of
BX ``stamp + 28`` of the loser. In every cycle the filter picks the two
lowest due slots and reads their stamp, ``cid`` and killer record into the
two lanes in the next cycle. Each lane asks the table about its record's
two ids in the cycle after, and its kill is sent on its port in the
following cycle unless the table names one of them. The model counts a
withheld kill in ``reprieved``. Two losers picked in their first due cycle
are asked about in phase 1 of BX ``stamp + 29``, on the same records as the
scheduler's handoff reading of their slot, and their kills are on the kill
ports at phase 0 of BX ``stamp + 30``, the last cycle in which the
scheduler cancels a held entry.

Lane 0 asks on the filter's killer query and lane 1 on its entry query,
which a candidate on the input takes first. A lane 1 kill in a cycle with
a candidate is sent without an answer, and the model counts it in
``kills_unasked``. The refit gives candidates only in phase 0 cycles, and
every kill that reaches its handoff in time is asked about in a phase 1
cycle, so such a kill is always asked.

A waiting kill is dropped when its slot is written by a new candidate or
the loser becomes 32 BX old. A slot is written again 16 accepted candidates
later, which with one candidate per BX is after the loser's handoff.

An entry that is already due when a verdict beats it has missed its pick.
Its kill takes a lane that the reads of that cycle leave free, the SL1
sharer first, with the candidate's ids as its killer record. It is asked
about in the next cycle and sent in the one after, as a read kill is. The
model counts these kills in ``fast_kills``. A kill that finds no free lane
waits in its slot and is picked in the next cycle, and the model counts it
in ``lanes_full``. A killer with a later stamp than the loser's beats it
this late. A killer one BX newer enters at phase 0 of BX ``stamp + 28`` of
the loser at the latest, so its verdict at phase 0 of BX ``stamp + 29`` is
asked about with the handoff reading and reaches the handoff.

Late kills do not change the history. A late-killed entry still duels, and
a reprieved loser stays invalid.

Limits
~~~~~~

Every duel that the late-kill table can settle before the loser's handoff
is settled by it, as long as at most two kills are due for one handoff. The
following cases remain. The bounds use the entry times, 23 BX after the
stamp at the earliest (see the latency table in the output section) and 27
BX at the latest.

- A killer whose stamp is later than the loser's can be late-killed after
  the loser's slot has left. The loser is lost, and the killer is cancelled
  at its own handoff. When a newer candidate kills an older entry, the
  entry is at most 32 BX old and the candidate at least 23, so the killer's
  stamp is at most 9 BX later. When an entry kills a newer candidate, the
  candidate is at most 28 BX old at its verdict and the entry at least
  23.5, so the killer's stamp is at most 4.5 BX later. The late kill must
  therefore fall in the last 9 BX before the killer's handoff reading. The
  model counts these kills in ``killer_cancelled_after_kill`` at the
  killer's handoff reading. At a fixed latency they cannot be reprieved,
  because the loser's slot leaves before the killer's fate is known.
- A loser that two better sharers beat is reprieved when either of them is
  late-killed. It then comes out next to the other sharer.
- The lanes carry two kills per cycle. A third loser of one stamp that is
  due with two others, or beaten at phase 0 of BX ``stamp + 29`` while both
  lanes carry kills, has its kill one or more cycles after the handoff, and
  is sent as well if the scheduler still holds it. This needs three losers
  of one stamp, which enter within 5 BX of each other with one candidate
  per BX.
- An entry beaten from phase 0 of BX ``stamp + 30`` on, which needs a
  killer at least 2 BX newer, is beaten at or after its handoff and is sent
  as well. So is one beaten in phase 1 of BX ``stamp + 29``, which needs a
  candidate in a phase 1 cycle.
- The history keeps a late-killed winner and not the reprieved loser, so a
  later candidate can duel the wrong one. This gives an extra primitive or
  a further reprieve.

All cases but the first two give an extra primitive. An extra primitive
that is better than another item of its slot takes the slot from it, so
that item is lost. A loser and its killer with the same stamp meet in one
scheduler entry, and a waiting loser stays in the scheduler until the
handoff cycle, so whether such a loser comes out also depends on the
scheduler keeping the second item of an entry (see the output section).

Coordinate item
~~~~~~~~~~~~~~~

The chamber filter in phi and the two-chamber selection in theta hand the
same 89-bit item to the global coordinates.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - ``quality``
     - primitive quality code
   * - [3]
     - ``chamber``
     - theta: chamber of the group (0 for 2g, 1 for 2g+1); phi: 0
   * - [18:4]
     - ``t0``
     - fitted crossing time, hit-word time format
   * - [36:19]
     - ``position``
     - two's complement, position counts (phi at the chamber's centre plane,
       theta at the SL's centre plane)
   * - [49:37]
     - ``slope``
     - two's complement, tangent of the local angle, 2^-10 per LSB
   * - [61:50]
     - ``chi2``
     - unsigned
   * - [67:62]
     - ``stamp``
     - arrival BX modulo 64 of the newest hit
   * - [74:68]
     - ``id0``
     - ``id`` of the stream 0 segment (phi SL1, theta chamber 2g)
   * - [81:75]
     - ``id1``
     - ``id`` of the stream 1 segment (phi SL3, theta chamber 2g+1)
   * - [83:82]
     - ``uses``
     - which of ``id0`` and ``id1`` are valid (phi 3, theta one bit)
   * - [88:84]
     - ``cid``
     - candidate identity, zero in theta

.. list-table:: Chamber filter counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``candidates``
     - candidates on the input
   * - ``entry_late_kills``
     - candidates refused because the late-kill table names a segment
   * - ``late_drops``
     - candidates refused at the deadline
   * - ``killed_on_entry``
     - accepted candidates that lost their duel
   * - ``entries_killed``
     - history entries killed by a newer candidate
   * - ``expired``
     - entries invalidated by age

The model also counts ``reprieved``, ``kills_unasked``, ``fast_kills``,
``lanes_full`` and ``killer_cancelled_after_kill`` (see Kills and Limits),
which have no counter in the RTL.

Two-chamber selection
---------------------

In the theta image there is no matcher or refit. The selection unit of group
g takes the segments released by the ghost filters of chambers 2g (stream 0)
and 2g+1 (stream 1), at most one per stream per core cycle, and gives one
coordinate item per core cycle to the global coordinates. The two chambers
share no hits, so there is no duel. The better of the two chambers'
segments is chosen for each output slot by the scheduler, which keeps the
best item per slot. The selection decides the order in which items reach it
when more than one is waiting.

A segment becomes an item with quality 2 for four hits and 1 for three,
``chamber`` set to its stream, its ``id`` in ``id0`` or ``id1`` and the
matching ``uses`` bit. A segment that the late-kill table names on entry is
dropped and counted in ``entry_late_kills``.

Category queues
~~~~~~~~~~~~~~~

The selection orders items through the same category queues as the phi
matcher, and a new category reaches both images through one parameter.

Categories are ranked by quality, best first. The ranks are 5, 4, 3 in phi
(eight, seven and six hits) and 2, 1 in theta. With the chi-square category
enabled (``CHI2_CUT`` set) the lowest quality splits in two, items with
``chi2 <= CHI2_CUT`` ahead of the rest, so ``CATEGORIES`` is 3 or 4 in phi
and 2 or 3 in theta. In phi the matcher compares the larger of the two SL
chi-squares with the cut, and in theta the selection compares the
segment's own.

Each category has a FIFO of ``QUEUE_DEPTH`` = 8 items. In every core cycle,
in this order:

1. Every queue whose head cannot reach the scheduler in time drops that
   head (``late_drops``). The test is the one of the chamber filter, since
   the selection and the global coordinates also take 5 cycles.
2. The lowest-numbered queue that has a head and did not drop one in this
   cycle gives its head as the output. It is on the output port in the next
   cycle.
3. The items of the cycle are appended, stream 0 first. An item for a full
   queue is dropped (``overflow_drops``).

A segment on the input in cycle k is therefore on the output in cycle k + 2
at the earliest. Late-killed items are not searched for in the queues, and
are removed at the scheduler.

.. list-table:: Selection counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``segments``
     - segments on the two inputs
   * - ``entry_late_kills``
     - segments refused because the late-kill table names them
   * - ``pushed``, ``popped``
     - items queued and items given to the global coordinates
   * - ``overflow_drops``
     - items refused by a full queue
   * - ``late_drops``
     - overdue heads dropped
