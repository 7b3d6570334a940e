Chamber filter
--------------

In the phi image each group has a chamber filter between the refit and the
global coordinates. It keeps every SL segment only in its best chamber
candidate, in the same way as the SL ghost filter keeps every hit only in its
best segment. Two candidates duel when they share the SL1 segment or the SL3
segment, named by the ghost filters' ``id``.

The filter behaves as if it took the candidates one at a time in entry
order, and a candidate that a late kill names is no candidate at all: it
never makes a live one lose. Since late kills arrive after the duels, the
filter does not decide a duel once. It keeps, for every history slot, which
older candidates share a segment with it and which of them are better, and
whether a late kill has named it, and it replays the history from these in
every cycle. It forwards every candidate it accepts at once and never
cancels one itself. The scheduler reads the replay by ``cid`` before the
handoff and at its input.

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
``cid[3:0]`` from the end of cycle c + 1. It leaves as a coordinate item
(below) in cycle c + 1.

History
~~~~~~~

Each slot holds its candidate's SL ids, ``quality``, ``chi2``, ``stamp`` and
``cid``, a present bit, a late-kill bit and one stale bit per id. When a
candidate is written to slot n, every present entry m among the 10
candidates accepted before it that shares its SL1 id or its SL3 id is
recorded in column n: as better when its quality is higher, or the
qualities are equal and its ``chi2`` is lower or equal, and as worse
otherwise. On a full tie the older candidate is better. A recorded bit
counts while the entry of slot m is older than that of slot n, which the
slot order tells from the newest slot.

A present entry is at most 9 BX past its entry, since it entered at least
23 BX after its stamp and leaves at 32, so with one candidate per BX every
present entry is among the 10 before. The window keeps the replay's pairs
of slots to 160 of 240.

At phase 0 of every BX an entry stops being present once ``core_bx -
stamp``, modulo 64, is 32 or more. An entry that is not present takes part
in no new relation, and an SL id that the ghost filter has reused after 64
BX is never taken for the old segment. An entry that reaches 32 BX in a
phase 0 cycle is not recorded by a candidate written in that cycle.

The late-kill bit of a slot is set when a ghost filter's late-kill vector
has the bit of the ghost-filter slot ``id[4:0]`` of one of its ids, unless
that id is stale. The vectors of cycle k are taken at the end of cycle k,
so the bit in cycle v says that a late kill raised before v names the
candidate, as the late-kill table would. For the entering candidate the
vectors of cycles c and c + 1 are taken on the way to its slot. An id is
stale when the ghost filter has released an id 32 or more past it before
the entry, or releases another generation of its ghost-filter slot after
it. Ids are given in entry order, so a newer segment then holds that
ghost-filter slot, and every later kill of the slot is of another segment.
The filter therefore takes the ids released by the two ghost filters and
does not use the generations of the vectors.

Replay
~~~~~~

A candidate survives its entry when no older entry that is better and
shares a segment with it is still valid when it enters. An entry stops
being valid at the entry of the first newer sharer that survives, which
beats it. A candidate is live when it survives and no newer candidate that
beats it survives. Late-killed candidates neither survive nor end another's
validity.

The survival bits are registers, updated in every cycle from the bits of
the previous cycle:

- A slot written in the cycle does not survive in the next one, so a
  candidate accepted in cycle c takes part from cycle c + 3 on.
- A late kill of this cycle counts at once for the candidate itself and for
  the older entries that beat it. Every other part of the replay moves by
  one step per cycle, so a late kill raised in cycle k is seen through a
  chain of n candidates in the reading of cycle k + n - 1 at the latest.
- When a slot is written, every entry that its old entry beat keeps its
  survival bit from then on, unless a late kill names it.

The scheduler's reading of ``cid`` in cycle v answers from the bits at the
start of v. The candidate is dead when the slot still holds it (its
``cid[4]`` is the slot's) and it is not live. A late-killed candidate is
not live. The scheduler also takes the late-kill bit by ``cid`` in place of
the late-kill table, with the slots as they will stand in cycle v + 1 for
the answers that it registers for that cycle. A slot written by another
candidate since answers for nobody.

The scheduler reads both items of a slot in phase 1 of BX ``stamp + 29``,
the cycle before the handoff, so a late kill raised up to phase 0 of BX
``stamp + 29`` counts for the candidate and for its better sharers. The
refit gives candidates only in phase 0 cycles, so every candidate accepted
up to phase 0 of BX ``stamp + 28`` counts for the reading. A slot is written
again 16 accepted candidates later, which with one candidate per BX is after
the last look at BX ``stamp + 38``.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cand_valid``, ``cand``
     - 1, 81
     - chamber candidate from the refit
   * - ``late_kill_mask0``, ``late_kill_mask1``
     - 2 × 32
     - late-kill vectors of the SL1 and SL3 ghost filters
   * - ``released_valid``, ``released_ids``
     - 2, 2 × 7
     - ids released by the SL1 and SL3 ghost filters
   * - ``item_valid``, ``item``
     - 1, 89
     - coordinate item to the global coordinates, cycle c + 1
   * - ``slot_occupied``, ``slot_high``, ``slot_alive``, ``slot_named``
     - 4 × 16
     - per slot: written since reset, ``cid[4]``, live, late-killed
   * - ``slot_occupied_next``, ``slot_high_next``, ``slot_named_next``
     - 3 × 16
     - the same as they will stand in the next cycle
   * - ``arriving_valid``, ``arriving_cid``
     - 1, 5
     - ``cid`` of the item on the scheduler's input in the next cycle

Limits
~~~~~~

The following cases remain. The bounds use the entry times, 23 BX after
the stamp at the earliest (see the latency table in the output section)
and 27 BX at the latest.

- A killer whose stamp is later than the loser's can be late-killed after
  the loser's reading. The loser is lost, and the killer is cancelled at
  its own handoff. When a newer candidate kills an older entry, the entry
  is at most 32 BX old and the candidate at least 23, so the killer's
  stamp is at most 9 BX later. When an entry kills a newer candidate, the
  candidate is at most 28 BX old at its reading and the entry at least
  23.5, so the killer's stamp is at most 4.5 BX later. The model counts a
  candidate read dead at its handoff that is live again within 9 BX in
  ``revived_after_handoff``. At a fixed latency such a loser cannot be
  reprieved, because its slot leaves before the killer's fate is known.
- A late kill raised in the cycle before a reading reaches that reading
  through two candidates, the killed one and one it beats or is beaten by.
  A revived candidate that must in turn end a third one's validity shows
  this one cycle later, and so on.
- A candidate accepted after phase 0 of BX ``stamp + 28``, which needs a
  killer at least 2 BX newer or a candidate in a phase 1 cycle, is not
  seen by the reading, and the loser is sent as well. The last look counts
  it in ``filter_kill_misses``.
- With more than one candidate per BX a slot can be written again before
  the loser's handoff. The entries that its old entry beat keep their
  state, and the item of the old entry gets no further late-kill answer.
  A present entry more than 10 candidates back then takes no part in a
  new candidate's duel.

An extra primitive that is better than another item of its slot takes the
slot from it, so that item is lost. A loser and its killer with the same
stamp meet in one scheduler entry, and a loser stays in the scheduler until
the handoff, so whether such a loser's killer comes out also depends on the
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
   * - ``entered``
     - candidates accepted
   * - ``killed_on_entry``
     - accepted candidates that do not survive their first replay step and
       are not late-killed
   * - ``entries_killed``
     - live candidates that stop being live without a late kill of their own
   * - ``expired``
     - entries that stop being present by age

The model also counts ``reprieved`` (handoff readings of a held item that
was read dead before and is live) and ``revived_after_handoff`` (see
Limits), which have no counter in the RTL.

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
