Output scheduler
----------------

Each output group has a scheduler between the global coordinates and the
framer. It holds every finished primitive until its slot, keeps the best one
when several are due in the same slot, and hands exactly one slot word per
BX to the framer. The slot of an item with stamp s leaves the pins in the BX
whose arrival count is s + 32, whatever the item's path through the core.

Table
~~~~~

The scheduler has 32 entries addressed by ``stamp[4:0]``. An entry keeps
up to two items of its slot, each ``EMPTY``, ``HELD`` or ``SENT``: the best
one and the runner-up. Held items are 0 to 29 BX old and a sent item stays
``SENT`` until its last look at 38 BX. Items reach the scheduler at least
11 BX after their stamp (the core entry and the ghost filter's hold alone
take that long), so a held item never meets a newer item for its address,
and a sent item gets its last look before an item for stamp s + 32 can
take the address.

The runner-up is kept because a held item can still be cancelled before
its handoff, by a late kill of one of its segments or, in phi, because the
chamber filter reads it dead at the handoff. A cancelled item is no longer
a candidate, and the runner-up then takes its slot. A cancelled item
therefore never costs a second item for the same slot its place, whether
the kill comes before or after that item arrives.
The one case that can still lose a primitive, a third item dropped before
both kept items are cancelled, is described below.

The item fields can sit in distributed RAM in two banks, each with one
read port at the input's address, for the comparison, and one at the
handoff or last-look address. A bit per entry names the bank of the best
item. In phi the ``cid`` of both addresses is read as well, for the chamber
filter's answers.

An item is better than another when its quality is higher, or the qualities
are equal and its ``chi2`` is lower. On a tie the item that reached the
scheduler first is better.

Cycle
~~~~~

The scheduler takes one primitive item per core cycle. In every cycle, in
this order:

1. The input item is dropped if the late-kill table names one of its
   segments (``late_cancels``).
2. At phase 0 of core BX b, entry ``(b - 30) mod 32`` is handed off. A held
   item whose segments the late-kill table named in the previous cycle is
   cancelled (``late_cancels``). In phi a held item that the chamber
   filter read dead in the previous cycle is cancelled otherwise
   (``filter_cancels``). The best held item that is not cancelled is sent
   and becomes ``SENT``. The other held item, if it is not cancelled, is
   dropped (``slot_drops``). An entry with nothing left to send sends an
   empty slot.
3. At phase 1 of core BX b, entry ``(b - 38) mod 32`` is looked at once
   more. If its item is ``SENT`` and the late-kill table named one of its
   segments in the previous cycle, the kill came after the slot left, and
   it is counted in ``late_kill_misses``. Otherwise, in phi, a ``SENT``
   item that the filter read dead in the previous cycle is counted in
   ``filter_kill_misses``. The entry becomes empty.
4. The input item is written. If ``(2 * (core_bx - stamp) + phase) mod 128``
   exceeds 59 it is too late for its slot and is dropped (``late_drops``).
   A held item is live unless the late-kill table names it in this cycle.
   If the entry holds fewer than two live items the input item joins them,
   in the bank of an item that is not live where there is one, and that
   item is cancelled (``late_cancels``). Otherwise the input replaces the
   item that ranks lower if it ranks higher, and the other of the two is
   dropped (``slot_drops``). Items rank by the item order above, except
   that in phi an item that the chamber filter read dead in the previous
   cycle ranks below every item that it did not. The best item is then the
   better of the two live items by the item order.
5. In phi the chamber filter is read (see the chamber filter section) about
   every item of the entry of the next cycle's handoff or last look, after
   the write of step 4, on the replay at the start of this cycle. The
   reading for the handoff of stamp s is therefore made in phase 1 of BX
   s + 29, the last input cycle for the slot, and covers an item written in
   that cycle.

The table is asked about the entry's held items one cycle ahead of the
input, like the input item, so it answers for the records of the input
cycle. An item written to the same entry in the cycle ahead is not yet in
the RAM that the ids are read from, and the answer for the previous input
item stands in for its bank. In phi the chamber filter's late-kill bits
answer in place of the table, by ``cid``, at the same points and cycles.

A third item can still be lost when it is dropped beside two live items
and both are cancelled after that, before the handoff. The handoff counts
an empty slot of an entry that has dropped an item since its last handoff
in ``crowded_losses``. The dropped item may have been cancelled as well,
so the counter is an upper bound on the primitives lost this way.

A loss needs a third item for one slot of one group that is worse than
both kept items, and then a cancellation of both after it arrived. A late kill means that
the ghost filter found a better segment, and the item built on it normally
beats the killed one, so it replaces the runner-up instead of being
dropped. In the model's runs (``python3 model/figures.py crowding``, 6,000
BX each, single muons with pileup of 0.05 per chamber per BX, with noise of
100 kHz per cell, or with both and a muon every 10 BX) no entry dropped a
third item in either image, and ``crowded_losses`` stayed at zero. In the
same runs about one theta item in five was late-cancelled, and the
runner-up was sent twice among 2,612 primitives with noise and 15 times
among 5,825 with both, in slots that an entry of one item would have left
empty.

Handoff
~~~~~~~

The slot handed off at phase 0 of core BX b is on the scheduler's output in
the phase 1 cycle of the same BX, with ``slot_bx = (b + 2) mod 64``. The
framer's BX-indexed buffer is written at the end of that cycle, the framer
reads it in ``tx_clk`` during BX b + 1, and the serializer puts it on the pins
in BX b + 2. For an item with stamp s, b is s + 30 and the slot leaves in
BX s + 32.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``item_valid``, ``item``
     - 1, 79
     - primitive item from the global coordinates
   * - ``filter_occupied``, ``filter_high``, ``filter_alive``, ``filter_named``
     - 4 × 16
     - phi chamber filter by slot, tied off in theta (see the chamber filter
       section)
   * - ``filter_occupied_next``, ``filter_high_next``, ``filter_named_next``
     - 3 × 16
     - the same for the next cycle
   * - ``arriving_valid``, ``arriving_cid``
     - 1, 5
     - ``cid`` of the next cycle's input item, phi
   * - ``slot_valid``
     - 1
     - asserted in the phase 1 cycle of every BX
   * - ``slot``
     - 40
     - primitive slot, zero when empty
   * - ``slot_bx``
     - 6
     - pin BX of the slot, modulo 64

Late-kill table
~~~~~~~~~~~~~~~

The chamber unit of each group keeps one table of late kills for each of its
two ghost filters (stream 0 and stream 1). It has one record per ghost-filter
slot with a set bit, the generation and the BX in which it was written. The
vectors that a ghost filter raises in cycle k are written at the end of cycle
k. For every raised bit j the record j takes the filter's
``late_kill_gen[2j+1:2j]`` and ``core_bx``. A record names segment ``id`` in
cycle v when it is set, it was written before v, its generation equals
``id[6:5]``, and ``core_bx - record_bx`` modulo 64 is below 48. The set
bit is cleared when that age reaches 48, so a record never wraps round.

In theta the table is read at four points: the entry of the two-chamber
selection, and the input, handoff and last look of the scheduler. An item
carries the ids of its segments (``id0``, ``id1``, ``uses``), so each
reading is two lookups by id, and the answer is set when either names its
segment. The input reads the table for the input item and for the two held
items of its entry. The handoff and the last look alternate, so they share
one reading for each of the entry's two items, which is made one cycle
ahead and sees the records of that cycle. An item written in that cycle to
the same entry has passed the same records at the input. In phi the table
answers the chamber filter's entry alone. Every later phi item is a
candidate in the filter's history, whose late-kill bits answer the
scheduler by ``cid``.

We chose the table over checking every held item in every cycle because of
the cost. Per group, the chamber filter's history, the global coordinates'
stages and the scheduler's entries hold about 110 segment ids. Each check
selects one bit and one generation out of the 32-slot vectors, about 60
LUT4s, so checking them all would take several thousand LUT4s per group.
The table takes 288 flip-flops per stream, one age comparison per record,
two lookups per query and, for the queries made one cycle ahead, one copy
of the records as they will stand in the next cycle. Each group asks one
query in phi and eight in theta. The chamber filter's late-kill bits cost
two 32-way selections per history slot, which the phi image can afford for
its 16 slots.

The memory of 48 BX is chosen between two bounds:

- A kill of a segment comes at least 8 BX after the segment's stamp, and an
  item built on it is last looked at 38 BX after the item's stamp, which is
  at most 16 BX after the segment's. A record must therefore last 46 BX.
- The killer of a segment entered at most 32 entries after it, because the
  ghost filter's history holds the last 32, and its kill takes effect 4
  cycles after its entry. The ``id`` comes back at least 96 entries after
  the killer, one per cycle at most, and the new segment is released 12
  cycles after its entry, so the first item built on it is read at least
  104 cycles (52 BX) after the last kill of the old one. A record must be
  gone by then. The model tests run this case for every killer position
  and three entry rates.

A record is overwritten when the same ghost-filter slot is killed again with
the next generation. An item built on the first segment then loses its
cancellation. This needs two late kills of one ghost-filter slot within
about 25 BX. The table's ``overwrites`` counter counts, once per stream and
cycle, a kill of a slot whose record is still set, so that the model's
figures show how often it happens. The ``recorded`` counter counts the
cycles in which each stream raises a vector.

Latency
~~~~~~~

.. list-table:: Arrival at the scheduler, BX after the stamp
   :header-rows: 1

   * - Step
     - Phi
     - Theta
   * - Item finished upstream (refit, or ghost-filter release)
     - 23
     - 18
   * - Chamber filter or selection, and global coordinates
     - 2.5
     - 3
   * - Nominal arrival at the scheduler
     - 25.5
     - 21
   * - Last input cycle for the slot (phase 1 of BX s + 29)
     - 29.5
     - 29.5
   * - Margin
     - 4
     - 8.5
   * - Handoff (phase 0 of BX s + 30) to the pins
     - 2
     - 2

The margin is how late an item may finish upstream and still reach its slot,
so it bounds the extra latency of the refit and the ghost filter under load.
The architecture's allocation gives 5 BX in phi and 10 in theta, with 2 BX
for the chamber filter and global coordinates. We keep 1 BX less in phi and
1.5 BX less in theta:

- The chamber filter and global coordinates take 5 cycles. The EBR address
  register and the two multiplier registers cannot be folded into the
  filter's cycle at 107 MHz. The selection takes one cycle more because an
  item is queued for at least one cycle.
- The handoff reads the table at phase 0, so the last item for a slot must
  arrive one cycle earlier.

The 32 BX from pin to pin are exact in both images.

.. list-table:: Scheduler counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``received``
     - items on the input
   * - ``late_drops``
     - items that came after their slot's last input cycle
   * - ``slot_drops``
     - items that lost their slot to a better one, counted when dropped at
       the input or at the handoff
   * - ``filter_cancels``
     - held items that the chamber filter read dead at the handoff (phi)
   * - ``late_cancels``
     - held or arriving items cancelled by a late kill
   * - ``filter_kill_misses``
     - sent items that the filter read dead at the last look (phi)
   * - ``late_kill_misses``
     - late kills that came after the slot was sent
   * - ``sent``, ``empty_slots``
     - slots sent with a primitive and without
   * - ``crowded_losses``
     - empty slots of an entry that dropped an item since its last handoff
