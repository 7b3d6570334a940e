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
later. It never cancels a candidate itself. Each history slot remembers
whether its candidate lost and which better candidates share its segments,
and the scheduler reads that record about both items of a slot just before
the slot leaves (see Losers below).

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
- If any sharing entry is better, the candidate dies and its slot is
  written invalid.
- Otherwise it survives. Its slot is written valid and the sharing entries
  become invalid.

At phase 0 of every BX an entry becomes invalid once ``core_bx - stamp``,
modulo 64, is 32 or more. No entry therefore outlives its slot, and an SL id
that the ghost filter has reused after 64 BX is never taken for the old
segment. An entry that reaches 32 BX in a phase 0 cycle still takes part in
a verdict taken in that cycle. An entry is present from its verdict until
the phase 0 at which it reaches that age, whether it is valid or not.

Losers
~~~~~~

Each history slot holds, beside the entry, a loser bit and one
better-sharer record per segment:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``loser``
     - 1
     - the candidate died at its verdict, or a newer candidate made it
       invalid
   * - ``k0``, ``k0_set``, ``over0``
     - 7, 1, 1
     - SL1 segment: the SL3 id of the first better candidate sharing it,
       and whether a second one exists
   * - ``k1``, ``k1_set``, ``over1``
     - 7, 1, 1
     - SL3 segment: the SL1 id of the first better candidate sharing it,
       and whether a second one exists

At the verdict of candidate C in slot ``c``, every present entry e other
than slot ``c`` that has C's SL1 id is updated when C is better than e. If
``k0_set`` is set, ``over0`` is set, and otherwise ``k0`` takes C's SL3 id
and ``k0_set`` is set. An entry with C's SL3 id is updated in the same way
with ``k1``, C's SL1 id and ``over1``. This is done whatever the outcome of
the duel. Slot ``c`` itself is written with the record of the present
entries other than its old entry that share a segment with C and are
better than C. Through the SL1 segment ``k0`` is such an entry's SL3 id,
and ``over0`` is set when two or more of them share that segment. Through
the SL3 segment ``k1`` and ``over1`` follow in the same way. ``loser`` of
slot ``c`` is set when C dies and cleared otherwise, and ``loser`` is set
in every valid entry that C makes invalid.

A record holds only the other id of a better candidate. The id that the
better candidate shares with the loser names the loser as well, so a late
kill of it cancels the loser by the loser's own ids.

The filter is read by ``cid``. A reading answers from slot ``cid[3:0]``,
on the slot as it stands at the start of the reading's cycle and the
late-kill records of that cycle. The candidate is dead when the slot still
holds it (its ``cid[4]`` is the slot's), ``loser`` is set, and it is not
reprieved. It is reprieved when ``over0`` and ``over1`` are clear, at
least one of ``k0_set`` and ``k1_set`` is set, and the late-kill table
names every recorded id (``k0`` on the SL3 stream if ``k0_set``, ``k1`` on
the SL1 stream if ``k1_set``). A loser therefore comes out only when every
better candidate that shares a segment with it has been late-killed, so a
late-killed candidate never makes a live one lose, and each segment stays
only in its best live candidate.

The scheduler reads both items of a slot in phase 1 of BX ``stamp + 29``,
the cycle before the handoff, and again at the last look (see the output
section). The refit gives candidates only in phase 0 cycles, so every
verdict up to phase 0 of BX ``stamp + 29``, the last that can beat a
loser in time, counts for the handoff reading. A slot is written again 16
accepted candidates later, which with one candidate per BX is after the
last look at BX ``stamp + 38``.

Late kills do not change the history. A late-killed entry still duels, and
a reprieved loser stays invalid.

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
   * - ``read_cid``, ``read_input``, ``read_record``
     - 2 × 5, 2, 2 × 18
     - readings for the scheduler, each answered in the next cycle with
       the slot's loser bit for that ``cid``, whether it can be reprieved,
       and its recorded ids with their set bits, or with the same for the
       scheduler's input item where ``read_input`` is set
   * - ``next_record``
     - 18
     - the same for the item behind the scheduler's input item

Limits
~~~~~~

The following cases remain. The bounds use the entry times, 23 BX after
the stamp at the earliest (see the latency table in the output section)
and 27 BX at the latest.

- A loser with two or more better sharers on one segment is never
  reprieved, even when all of them are late-killed, and the slot loses a
  primitive. The model counts a handoff reading of such a loser whose
  recorded ids are all named in ``reprieves_blocked``, an upper bound on
  these losses.
- A killer whose stamp is later than the loser's can be late-killed after
  the loser's reading. The loser is lost, and the killer is cancelled at
  its own handoff. When a newer candidate kills an older entry, the entry
  is at most 32 BX old and the candidate at least 23, so the killer's
  stamp is at most 9 BX later. When an entry kills a newer candidate, the
  candidate is at most 28 BX old at its verdict and the entry at least
  23.5, so the killer's stamp is at most 4.5 BX later. The model counts a
  dead loser whose recorded killers are all named by the reading of the
  latest one in ``killer_cancelled_after_kill``. At a fixed latency such a
  loser cannot be reprieved, because its slot leaves before the killer's
  fate is known.
- A record also names better candidates that are themselves dead, since it
  is written whether or not the better candidate wins its own duel. Such a
  loser needs those candidates late-killed as well.
- An entry beaten after phase 0 of BX ``stamp + 29``, which needs a killer
  at least 2 BX newer or a verdict in a phase 1 cycle, is sent as well. The
  last look counts it in ``filter_kill_misses``.
- With more than one candidate per BX a slot can be written again before
  the loser's handoff, and the loser is then sent.
- The history keeps a late-killed winner and not the reprieved loser, so a
  later candidate can duel the wrong one. This gives an extra primitive or
  a loss.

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
   * - ``killed_on_entry``
     - accepted candidates that lost their duel
   * - ``entries_killed``
     - history entries killed by a newer candidate
   * - ``expired``
     - entries invalidated by age

The model also counts ``reprieved`` (handoff readings of a held loser
that is reprieved), ``reprieves_blocked`` and
``killer_cancelled_after_kill`` (see Limits), which have no counter in the
RTL. It counts only readings that decide a handoff, that is of held items
that the late-kill table does not name.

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
