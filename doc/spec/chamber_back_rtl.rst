Chamber back end RTL
--------------------

Each link group has one back end from the chamber candidates (phi) or the
released segments (theta) to the output slot. ``chamber_back_phi`` holds a
late-kill table, the chamber filter (``chamber_filter``), the global
coordinates (``global_coords``) and the output scheduler
(``output_scheduler``). ``chamber_back_theta`` holds the same units with the
two-chamber selection (``theta_select``) in place of the filter, and the
scheduler's filter reading left off (``FILTER`` 0).

Every unit runs on ``core_clk`` with a synchronous active-high ``rst``.
While ``rst`` is asserted no input is accepted, and from the cycle after
the first reset cycle every valid output is low and every counter is zero.
``phase`` and ``core_bx[5:0]`` are the core's phase and the low six bits of
its BX count. Each output port in cycle c shows exactly what the model
unit's ``clock()`` returns for cycle c, counted from the release of the
reset.

We rely on ``core_bx`` advancing by one after every phase 1 cycle, also
during reset. The chamber filter's expiry and the scheduler's handoff and
last-look addresses are computed ahead from this, which the shell's BX
counter guarantees.

Late-kill table
~~~~~~~~~~~~~~~

``late_kill_table`` keeps one record per stream and ghost-filter slot in
flip-flops (set bit, generation, BX written). A raised bit j of a stream's
``late_kill_mask`` writes record j at the end of the cycle. The set bit is
cleared at the end of the phase 1 cycle in which the record's age is 47 BX,
one cycle before the age reaches 48. A set bit therefore means that the
record still names its segment, and a lookup is a bit and a generation
selected by ``id[4:0]`` and compared with ``id[6:5]``.

The clearing compares every record's BX with ``ageing_bx``, which is
``core_bx - 47`` registered in the cycle before. In a phase 1 cycle this is
the BX of age 47. A record written in the phase 0 cycle before already holds
the new BX, so it needs no exception. In a phase 0 cycle ``ageing_bx`` is
the BX of age 48, which no set record has, so the compare needs no phase
term and only clears records that are already clear. Each record compares
its BX in three pairs of bits, and the set bit is a flip-flop with an
enable (mask bit or all three pairs equal) that loads the mask bit, four
LUT4 per record. The BX registers are written without reset, because a
record whose set bit is clear is never read.

A query is made for an item's ``{id1, id0}`` and ``uses``. Every query
answers in its own cycle on the records written before it and costs two
32-way selections of three bits (set bit and generation):

- phi: the filter entry, the two items of the scheduler's next handoff or
  last look, the scheduler input, and the recorded better sharers of the
  filter readings (below),
- theta: the selection entry of each stream (one stream each), the two
  items of the next handoff or last look, and the scheduler input.

Each selection (``late_kill_lookup``) is the kill test of the matcher and
the refit (``tile_kill32`` in ``rtl/core/tile_select.v``). The set bit and
each generation bit of the slot are picked in two 16-way groups, each the
eight LUT4 of a logic tile with the tile's ``PFUMX`` and ``L6MUX21``
multiplexers, which nextpnr packs with the LUTs and counts as no further
logic cells. The first LUT of a generation group compares the picked bit
with the id's generation bit on its free fourth input. One LUT per half
joins the three bits and a ``PFUMX`` on ``id[4]`` picks the half, 50 LUT4
in all, and the stream's ``uses`` bit meets the other stream's answer in
the LUT that combines them. The earlier tree of 4:1 multiplexers took 60
LUT4 and Yosys's own map of the selection about 97, because ABC9 maps for
depth. The scheduler reads its occupied, best and crowded bits with the
32-way selection of the same file (``tile_select32``).

The entry queries of the theta back end feed the queue update, and the
tree is two LUT levels deeper than the selection that Yosys maps. The
parameter ``DIRECT`` leaves those two queries to synthesis. They use one
stream each, so this costs little area.

The scheduler registers the two handoff answers for the next cycle, so the
handoff and the last look see the records of the cycle before.

The phi filter readings need the table to name every recorded better
sharer. A query with its bit of ``ALL`` set looks both ids up whatever
their ``uses`` bits, and answers ``(hit0 or not uses0) and (hit1 or not
uses1)``, and only when at least one id is used. Its lookups are the same
trees as those of the other same-cycle queries.

The scheduler's input queries are asked one cycle ahead (bit q of
``EARLY``) and answered from a flip-flop of the table, so the scheduler's
write decision starts from a register. There are four of them:

- the item that will be on ``out_item`` of the global coordinates in the
  next cycle (``next_query``),
- the two held items of that item's entry, whose ids the scheduler reads
  from its id RAMs at ``next_address`` (``held_ids``, ``held_uses``),
- the item on the scheduler's input in this cycle, whose answer stands in
  for the bank that it is written to, since the RAM read of the cycle
  ahead cannot see that write (``written_killed``).

The answer must be the one of the records as they stand in the next cycle.
The table therefore forms, once for all early queries, the next set bit of
every record (``late_kill_mask | (set & ~change)``, where ``change`` is the
set-bit enable: mask bit, or all three BX pairs equal) and its next
generation (from ``late_kill_gen`` where the mask bit is raised). Each
early query is then an ordinary selection of these vectors into its
register. A record that is written answers from the vector, and a record
that ages out or is written with another generation no longer names the
item, so the register holds exactly the same-cycle answer of the next
cycle. The shared vectors cost one LUT4 per set bit and per generation
bit, 192 per table.

.. list-table:: ``late_kill_table`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``QUERIES``, ``DIRECT``
     - parameters
     - number of queries, queries q with bit q set left to synthesis
   * - ``EARLY``
     - parameter
     - queries q with bit q set asked one cycle ahead
   * - ``ALL``
     - parameter
     - queries q with bit q set answer whether every used id is named
   * - ``late_kill_mask0``, ``late_kill_gen0``
     - 32, 64
     - stream 0 ghost filter (phi SL1, theta chamber 2g)
   * - ``late_kill_mask1``, ``late_kill_gen1``
     - 32, 64
     - stream 1 ghost filter (phi SL3, theta chamber 2g+1)
   * - ``query_ids``, ``query_uses``
     - 14 × QUERIES, 2 × QUERIES
     - query q: ``{id1, id0}`` at ``[14q+13:14q]``, uses at ``[2q+1:2q]``
   * - ``query_killed``
     - QUERIES
     - same cycle, or from a register for an early query
   * - ``count_recorded``, ``count_overwrites``
     - 16, 16
     - counters of the output section

Chamber filter
~~~~~~~~~~~~~~

For a candidate on ``cand`` in cycle c:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - c
     - entry checks on the late-kill query and the deadline, ``cid``
       assigned, coordinate item registered
   * - c + 1
     - ``item_valid`` and ``item``; SL1 and SL3 ids and the key compared
       with the 16 history slots, ids and key written to slot ``cid[3:0]``,
       the candidate's own better-sharer record formed
   * - c + 2
     - verdict on the valid bits, records, loser bits and present bits of
       every slot written, expiry at phase 0

Every slot keeps in flip-flops its ids, its key ``{quality, ~chi2}``, the
low five bits of its stamp, its valid, present and loser bits and the
received part of its two better-sharer records. Distributed RAM holds the
own part of the records with ``cid[4]``, and a copy of the ids. The compare
stage registers, per slot, whether it shares a segment, whether it shares
one and is not beaten, and for each segment whether it is present, shares
that segment and is beaten. It writes the candidate's ids and key into its
slot at the end of the cycle, so the candidate behind compares with them
without a bypass. The copy of the ids is written with them. The old entry
of that slot was compared in the same cycle, and its stamp and its bits
stay until the verdict.

The verdict needs no look-up. The candidate dies when a valid slot shares
a segment with it and is not beaten, an OR over the 16 slots of registered
terms. Valid entries never share an SL1 id or an SL3 id with each other,
so at most two terms are set. The next valid bits are formed for both
outcomes ahead of the duel, which then only selects.

A slot's record is held in two parts, joined only at the readings:

- The own part is written at the slot's verdict, one RAM word of 19 bits
  (``{cid[4], over1, over0, k1_set, k0_set, k1, k0}``) per slot and one
  write per cycle.
- The received part records the later, better candidates that share a
  segment with the entry. At the verdict every other present slot that
  shares a segment and that the candidate beats loads the candidate's slot
  number from a shared bus with a clock enable if its received set bit is
  clear, and sets its received over bit otherwise. The verdict clears the
  received part of its own slot.

Joined, a segment's set bit is the OR of both set bits, and its over bit
is set by either over bit or by both set bits. The id is the own one when
the own set bit is set, and otherwise the id that the received slot number
names in the copy. That slot holds a candidate at most 15 entries newer
than the entry, so it is written again only after the entry's own slot and
still holds the better sharer's ids while the entry can be read.

The candidate's own record is formed in the compare stage from the slots
that will be present at the verdict (the present bits as the verdict of
the candidate ahead writes them) other than its own, that share a segment
and that it does not beat. For each segment the OR of those slots'
numbers reads the other id from the copy, and whether there is one and
whether there are two or more are registered. A record is only used when
it has a single sharer, so the id read is that sharer's. The id of a
segment whose set bit is clear is undefined, because the late-kill table
ignores an id that is not used.

A reading names a ``cid`` in one cycle and gets the slot's record from a
register in the next. The register is loaded from the slot as the verdict
of its own cycle leaves it, so the answer stands for the start of the next
cycle, as in the model. The own part comes from the verdict stage when
that verdict writes the slot and from the RAM otherwise. The received part
comes from the next state of its flip-flops, and a slot number loaded in
this cycle is the verdict's own. The record is {``k1``, ``k0``,
``k1_set``, ``k0_set``, blocked, dead candidate}, where blocked is set by
either over bit or when no sharer is recorded, and the last bit is the
next loser bit when ``cid[4]`` matches the slot's. There are two readings,
for the two banks of the scheduler's look entry. Each selects 14 bits of
the 16 slots with a one-hot AND-OR and reads the RAM three times.

The item on the scheduler's input and the item behind it need a record as
well, because either can be written into the look entry in the last two
input cycles. Their candidates had their verdicts three and two cycles
before, and a candidate's slot is neither written again nor expires that
soon. The filter therefore carries every candidate's record from its
verdict on through three stages, with its valid bit and its slot as a
one-hot vector, and updates it at each stage with the verdict of that
cycle by the same rules as its slot: a better candidate sharing a segment
sets the other id or the over bit, and a surviving candidate sharing a
segment makes it a loser. The verdict stage's compare vectors at that
slot tell which applies.
Stage 3 is the record of the item behind the input item
(``next_record``). The same stage updated with this cycle's verdict is the
input item's record for the next cycle, and a bank's reading register
takes it instead of the slot when the scheduler writes the input item to
that bank (``read_input``). The scheduler's write decision then only
selects at the register, and the table queries of the next cycle start
from it. Each stage selects three bits of the verdict stage's vectors.

Every candidate enters at most 28 BX after its stamp, and every entry is
checked at each phase 0 from the BX after its verdict on. Its age at a
check is therefore 1 to 32, and an entry expires when ``stamp[4:0]`` equals
``core_bx[4:0]``. This gives the same result as the age comparison of the
chamber filter section, for the valid and the present bits. The compare
is made in every cycle. In a phase 1 cycle a present entry is 1 to 31 BX
old, so it never matches.

.. list-table:: ``chamber_filter`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cand_valid``, ``cand``
     - 1, 81
     - chamber candidate of the refit
   * - ``entry_ids``, ``entry_killed``
     - 14, 1
     - same-cycle late-kill query with ``uses`` 3 for the candidate
   * - ``item_valid``, ``item``
     - 1, 89
     - coordinate item, cycle c + 1, ``item`` meaningful with valid only
   * - ``read_cid``
     - 2 × 5
     - reading r at ``[5r+4:5r]``
   * - ``read_record``
     - 2 × 18
     - its record in the next cycle at ``[18r+17:18r]``: bit 0 dead
       candidate, 1 blocked, 2 ``k0_set``, 3 ``k1_set``, [10:4] ``k0``,
       [17:11] ``k1``, an id undefined while its set bit is clear
   * - ``read_input``
     - 2
     - reading r takes the scheduler's input item instead of its slot
   * - ``next_record``
     - 18
     - the same for the item behind the scheduler's input item, as it
       stands in the next cycle
   * - ``count_candidates`` to ``count_expired``
     - 7 × 16
     - candidates, entry_late_kills, late_drops, entered, killed_on_entry,
       entries_killed, expired

Global coordinates
~~~~~~~~~~~~~~~~~~

The pipeline is the one of the global coordinates section. The two ROMs are
inferred as DP16KD (512 × 36) from ``$readmemh`` of
``{ROM_DIR, "atan_position_<image>_g<GROUP>.hex"}`` and
``{ROM_DIR, "atan_slope.hex"}``. ``ROM_DIR`` defaults to ``rtl/rom/``
relative to the tool's working folder. The products are registered at the
multiplier inputs and outputs and map to two MULT18X18D. Yosys keeps those
registers in fabric flip-flops rather than inside the DSP.

The constant terms are added to the arctangent coefficients in stage 2
(``A_position + 4`` and ``A_slope + 68``). The last stage forms the
position sum and, in parallel, ``A_slope + 68 + step_slope``, and the
bending sum is the difference of the two. This equals
``A_slope - A_position + 64 + step_slope - step_position`` and takes five
carry chains instead of six.

``next_address`` is a combinational copy of ``stamp[4:0]`` of the item in
the last stage before the output register, that is of the item on
``out_item`` in the next cycle. It feeds the scheduler's entry selection.

The output register is loaded only when the last stage holds an item, and
``out_item`` is meaningful with ``out_valid`` only. Its flip-flops then
differ from the address register that synthesis builds for the scheduler's
tag read at ``next_address``, so that read gets its own register near the
RAM instead of sharing the item flip-flops, which drive most of the
scheduler's input logic. ``next_query`` is loaded from stage 1 in every
cycle, so it equals the ids and ``uses`` of the last stage, and carries
``keep`` so that synthesis does not merge it with the stage register,
which drives the output register.

.. list-table:: ``global_coords`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``IMAGE``, ``GROUP``, ``ROM_DIR``
     - parameters
     - ``"PHI"`` or ``"THETA"``, group 0 to 3, ROM folder
   * - ``in_valid``, ``in_item``
     - 1, 89
     - coordinate item in cycle k
   * - ``out_valid``, ``out_item``
     - 1, 79
     - primitive item in cycle k + 4
   * - ``next_address``
     - 5
     - ``stamp[4:0]`` of the next cycle's ``out_item``
   * - ``next_query``
     - 16
     - ``{uses, id1, id0}`` of the next cycle's ``out_item``, for the
       early late-kill query
   * - ``count_converted``
     - 16
     - counter

Two-chamber selection
~~~~~~~~~~~~~~~~~~~~~

Each stream writes its own bank, so both streams can push in the same
cycle and neither the other stream nor the late kill steers the data. The
order of a category's items over the two banks is kept as a list of stream
bits, oldest first, and each bank has a read and a write pointer per
category. A segment is written at its stream's pointer before its room is
known, because a refused push only writes outside the live items. The one
exception is a full category that keeps its head, which blocks the write.

The banks are block RAM (two DP16KD of 512 × 36 each), read with the pop
decision as the address, so the RAM's output is the item register. Every
category has a ring of ``2 * DEPTH`` words per bank. A bank holds at most
``DEPTH`` live items of a category, so the word written in a cycle is never
the word that the pop of that cycle reads, and the result of a read and a
write of one word on the two ports never matters. The head's stamp is kept
in a register for the deadline test and is reloaded, when the head leaves,
from a copy of the stamps in distributed RAM with a ring of ``DEPTH`` words.

.. list-table:: ``theta_select`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``CHI2_CUT``, ``DEPTH``
     - parameters
     - chi-square category off when negative, queue depth 8
   * - ``seg_valid``, ``seg0``, ``seg1``
     - 2, 103, 103
     - released segments of chambers 2g and 2g+1
   * - ``entry_ids``, ``entry_killed``
     - 14, 2
     - ``{id of seg1, id of seg0}`` and the two same-cycle answers
   * - ``item_valid``, ``item``
     - 1, 89
     - coordinate item, at the earliest two cycles after the segment
   * - ``count_segments`` to ``count_late_drops``
     - 6 × 16
     - segments, entry_late_kills, pushed, popped, overflow_drops,
       late_drops

Output scheduler
~~~~~~~~~~~~~~~~

Each entry has two banks, and each bank has its own distributed RAMs for
the quality and chi-square, the slot word, the ids and the tag
``{stamp[5], cid}``, written at the input's address. The flip-flops are an
occupied bit per entry and bank, a ``best`` bit per entry that names the
bank of the better item while both are held, and a ``crowded`` bit per
entry that is set when an item is dropped from a full entry and cleared at
the entry's handoff. An occupied item is held until its handoff and sent
until its last look. The input, the handoff and the last look each expect
one stamp at their address, so the tag's ``stamp[5]`` tells a held item
from a sent one (an item younger than 11 BX can meet a sent item of the
same address, and then treats its bank as free, as the model does).

At the input a bank is live when it is occupied, its ``stamp[5]`` is the
input's and the late-kill table does not name it. The input goes to bank 1 if
bank 0 is live and bank 1 is not the live best, and to bank 0 otherwise.
It is written if its bank is not live or it beats the item there.
``best`` then names the other bank if that is live and the input does not
beat it, and the written bank otherwise. Every input that meets two live
banks drops one item, the input or the runner-up, and sets ``crowded``.
An input that loses to both leaves its target bank occupied and ``best``
unchanged, so the occupied bits and ``best`` are updated on every input
that reaches the write step, and only the RAM writes wait for the
comparison.

At the handoff each occupied bank whose stamp matches is a candidate. A
candidate is cancelled if its late-kill answer is set and it was not
written in the cycle before, and otherwise, in phi, if the filter reading
says it is dead. The ``best`` bank is sent if it is a candidate that is
not cancelled, otherwise the other bank under the same condition. Every
matching bank but the one sent is cleared. The last look clears the
matching bank and counts a late-kill miss if its answer is set, and
otherwise a filter miss if the reading says it is dead.

The filter reading (``FILTER`` 1, phi) is pipelined over three cycles
ahead of the handoff or last look in cycle h:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - h - 3
     - the ``cid`` of both banks of the look entry read from the tag RAMs
       into ``early_cids``, forwarded from a write to that entry in this
       cycle
   * - h - 2
     - the filter reads ``early_cids``, or takes the input item's record
       for a bank that the input item is written to in this cycle
       (``look_input``), and carries the record of the item behind it
   * - h - 1
     - three table queries with ``ALL`` for both banks and the item
       behind; a record is dead when its dead-candidate bit is set and it is
       not (not blocked and named); registered
   * - h
     - a bank written in h - 1 (the ``look_forward`` bit of the late-kill
       answers) takes the answer of the item behind, the others their own

The table queries of cycle h - 1 start from the filter's register, so the
path is the same as the handoff's own late-kill query. The last look's
reading is made in the same way in the phase 0 cycle before it. Its entry
takes no items, so the input and next readings do not matter there.

The input entry's fields are selected one cycle ahead from
``next_address`` and forwarded from a write to the same entry in that
cycle: the occupied bits, ``best`` and the ranks with their ``stamp[5]``
(the top bit of the rank RAM, which had a free bit in its last DPR16X4). The ranks are registered as the keys of the best
bank and of the other one, so the write decision meets only the
comparison with the runner-up, and the comparison with the best item feeds
only ``best``. The handoff and last-look address is registered three
cycles ahead from the BX count, and the look entry's occupied bits,
``stamp[5]`` of both banks, ``best`` and ``crowded`` are registered one
cycle ahead in the same way. The look entries of two cycles in a row are
8 or 9 entries apart, so a look clear never needs forwarding.

Both banks' ids are read from the id RAMs two cycles ahead into a
register, forwarded from a write to the same entry in that cycle, and the
two late-kill queries for them are made one cycle ahead. An item written
into that entry in the queries' cycle has passed the same records at the
input, so it counts as not killed. The empty slots are counted from the
output register, which is one cycle after the handoff like the event
register.

An occupied bit is enabled only in a cycle that sets or clears it, and
then loads the set. The decoded input and look addresses therefore meet at
the flip-flop enables, and a write wins over a clear of the same bit. The
occupied bits of each bank are selected at the next input and look
addresses through ``back_mux32``, 21 LUT4 each, as are ``best`` at the
next input and look addresses and ``crowded`` at the next look address.

.. list-table:: ``output_scheduler`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``item_valid``, ``item``
     - 1, 79
     - primitive item
   * - ``FILTER``
     - parameter
     - 1 in phi, where the filter is read before the handoff
   * - ``next_address``
     - 5
     - ``stamp[4:0]`` of the next cycle's item
   * - ``input_killed``
     - 1
     - late-kill answer for the item on the input in this cycle, from
       the table's register
   * - ``look_ids``, ``look_uses``
     - 28, 4
     - queries for the two banks of the entry of the next cycle's handoff
       or last look, bank b at ``[14b+13:14b]`` and ``[2b+1:2b]``
   * - ``look_killed``
     - 2
     - their answers, same cycle
   * - ``look_cids``, ``look_input``
     - 2 × 5, 2
     - ``cid`` of both banks of the look entry two cycles ahead, and the
       banks of it that the input item is written to, to the filter's
       readings
   * - ``filter_records``
     - 3 × 18
     - the filter's records of the two banks and of the item behind the
       input item
   * - ``filter_ids``, ``filter_uses``
     - 3 × 14, 3 × 2
     - ``ALL`` queries for bank 0, bank 1 and the item behind, ``{k0, k1}``
       with uses ``{k0_set, k1_set}``
   * - ``filter_named``
     - 3
     - their answers, same cycle
   * - ``slot_valid``, ``slot``, ``slot_bx``
     - 1, 40, 6
     - phase 1 cycle of every BX, zero otherwise
   * - ``count_received`` to ``count_crowded_losses``
     - 10 × 16
     - received, late_drops, slot_drops, filter_cancels, late_cancels, sent,
       empty_slots, filter_kill_misses, late_kill_misses, crowded_losses

Wrappers and counters
~~~~~~~~~~~~~~~~~~~~~

Both wrappers take ``clk``, ``rst``, ``phase`` and ``core_bx[5:0]``, the
late-kill vectors of the group's two ghost filters, and give
``slot_valid``, ``slot`` and ``slot_bx`` for the framer's buffer.
``chamber_back_phi`` takes ``cand_valid`` and the 81-bit ``cand``, and
``chamber_back_theta`` takes ``seg_valid[1:0]``, ``seg0`` and ``seg1``
and has the parameter ``CHI2_CUT``.

Every counter is 16 bits and wraps. The events of cycle c are included from
cycle c + 2 on, because the events are registered before they are added.
The wrapper's ``counters`` bus holds counter n at ``[16n+15:16n]``:

.. list-table::
   :header-rows: 1

   * - n
     - Phi (320 bits)
     - Theta (304 bits)
   * - 0 to 6
     - filter, in the order of its ports
     - 0 to 5 selection, in the order of its ports
   * - 7
     - converted
     - 6
   * - 8 to 16
     - scheduler, received to late_kill_misses
     - 7 to 15
   * - 17, 18
     - recorded, overwrites
     - 16, 17
   * - 19
     - scheduler, crowded_losses
     - 18

Verification
~~~~~~~~~~~~

Every unit, and both wrappers for all four groups, were run in Verilator
against the model's units on the same inputs, comparing every output port
and every counter in every cycle. The streams are random with directed
settings: candidates on every cycle at the filter's deadline, ids from a
pool of one to twelve so that candidates share segments, bursts that fill
the queues, items at the scheduler's last input cycle, kills of items in
flight, late kills dense and sparse (records reaching 48 BX), a random BX
at release and resets in mid-traffic. Thirty streams of 20,000 cycles
matched the first version with the model. The reduced version and the
version with the early input query were run through the unit testbench,
which passed in Icarus and Verilator. Faults planted one at a time (a
deadline one cycle off in the filter and the scheduler, the record memory
one BX short, the position rounding, the queue room test and the kill port
order, the early query made on the records of its own cycle or without
this cycle's generations, and the handoff ids read without the forward of
the write) each made the comparison fail.

The phi unit vectors end with duels of a candidate against the one
entered a cycle ahead of it, in either phase, sharing one or both
segments, alone and beside an older sharer that the candidate ahead beats
or loses to. A filter that names the candidate ahead twice when it shares
both segments fails only these cases.

The phi unit vectors exercise the filter readings through the random
streams, in which candidates come in both phases and share segments often.
In the model's run of the default vectors the scheduler cancels 672 dead
items at their handoff and counts 62 dead items at their last look, 27
held losers are reprieved and 12 readings are blocked by an over bit.
Planted one at a time, each of these made the phi comparison fail in
Verilator: the ``ALL`` queries answering the OR of their lookups, a bank's
reading without the input item's record where ``read_input`` is set, the
blocked bit without the over bits, the loser bit read from the flip-flops
instead of their next state, the handoff ignoring the answer for the item
behind, the record of the item behind taken a stage early, a
record in flight made a loser by a candidate that dies, and a record in
flight without its over bit. The last needed a directed section of losers
in the last two input cycles that a second better candidate beats on
their way to the scheduler, which the random streams had missed.

The pipeline sections of the vectors, which come from the
model's refit, assert that no candidate arrives in a phase 1 cycle, as
does the whole-image model.

The area round's version was compared in the same way with the filter and
the selection units (with their table) and with both wrappers in all four
groups, 18 streams of 20,000 cycles, and passed the unit testbench in
Icarus and Verilator and the quick top-level run of both images. Three
planted faults made the comparison fail: a record memory of 49 BX, a duel
that lets a candidate win a tie of quality and chi-square, and a selection
ring of ``DEPTH`` words with a read of the word written in the same cycle
returning all ones, since the block RAM does not guarantee that read. The
same read model passes with the ring of ``2 * DEPTH`` words, which shows
that the present ring never reads the word being written.

Icarus once disagreed with Verilator on the phi back end. A compare
function read ports as module signals, and a continuous assignment calling
it was not re-evaluated when only those ports changed. Such functions take
their ports as arguments.

Killed items and their slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model comparison can only show that the RTL follows the model's rules.
A directed bench (``tb/unit/scheduler_kill``) therefore checks the slot of a
live item that meets a killed one, with expected words of its own. It
drives each back end alone in Icarus and computes those words from
the primitive slot format and the arithmetic of the global coordinates on
the committed tables. It also checks that those words lie within the
specification's error bounds of the exact angles. Every slot of a case and
every counter at its end are compared, with reset before each case.

In theta, chamber 4's four-hit segment A and chamber 5's three-hit
segment B share stamp s (group 2). A late kill of A that the handoff sees
must leave B in BX s + 32, counted as one ``late_cancels`` and no
``slot_drops``. We sweep B's release from before A's to the last release
that reaches the slot, and A's kill over every cycle from A in flight to
the last cycle that the handoff reads. In phi (group 1) the same is done
with chamber candidates and a late kill of A's SL1 segment. A third
candidate C of stamp s + 1 shares A's SL1 segment and beats A in the
chamber filter after B has lost to A, so B must leave in BX s + 32 and C in
s + 33.

The controls are no kill, both killed, A killed alone, a kill with the next
generation or on the other stream, and a kill in the last cycle before the
handoff, which the handoff does not see. Then A is sent and the kill is
counted in ``late_kill_misses``. With both items killed the bench checks
only that ``slot_drops`` and ``late_cancels`` add up to two. The two runs
take 139 and 80 cases and about 20 s together.

Two more directed benches give every case its expected slots in the same
way. Except in two sets of the filter bench they check only the slots, so
that they do not depend on the kill ports or the counters:

- ``tb/unit/crowded_kill`` (theta, group 2) holds A and B of stamp s in one
  entry and brings a worse third item C to the input. When the late-kill
  table names both held items at C's input, or names one and the other is
  killed before the handoff reading, C must leave in BX s + 32. C's
  release is swept from cycle 39 to 49 of the case, on both streams.
- ``tb/unit/filter_port`` (phi, group 1) has five sets. ``FAST`` beats a
  loser L late, with a killer K whose other segment is late-killed in K's
  entry cycle or the next, so L must leave in BX s + 32. ``SHARED`` gives
  two or three losers of stamp s newer or older killers, so the slot of
  BX s + 32 must be empty and the better killer must leave in its own
  slot. ``DENSE`` uses the filter's second cycle of a BX. Its four cases
  with a verdict in phase 1 of BX s + 29, after the handoff reading, are
  listed as known misses (chamber filter section, Limits).
  ``STAMP`` has three or four losers of stamp s, one candidate per BX in
  every order that the entry times allow, beaten by killers of stamp
  s - 1 or s + 1. The slot of BX s + 32 must be empty, unless one killer
  is late-killed before the handoff reading and its loser leaves, and the
  best live killer of each stamp must leave in its slot. ``SHARERS`` beats
  L with K1 of stamp s - 1 on one segment and K2 of stamp s + 1 on the
  other, in five orders. A late kill of one of them leaves L's slot empty
  and only both free it. The same holds when K1 and K3 (stamp s + 1) share
  one segment of L and duel each other, where the loser of that duel
  leaves only if the winner is late-killed. Its eight cases in which both
  K1 and K3 are late-killed expect L to leave, and are listed as known
  misses, because a loser with two better sharers on one segment is never
  reprieved (chamber filter section, Limits). ``SHARERS`` also sweeps the
  late kill of a single killer's other segment across L's handoff reading
  (phase 1 of BX s + 29) and the killer's own, for killers of stamp s - 1,
  s + 1 and s + 2 and for a killer whose verdict falls in phase 0 of BX
  s + 29, and kills it before L enters while it still duels in the
  history. These two sets also check ``sent``, ``empty_slots`` and
  ``filter_cancels`` at the end of each case. A dead runner-up beside a
  sent item can be cancelled or dropped with the same slot, so there
  ``filter_cancels`` may be one higher than the cancellations that the
  slot needs.

Their controls (no kill, a killer refused at its entry, the next
generation killed, both killers late-killed) check that each case works
as set up.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out-of-context figures from
``scripts/ooc.sh TOP OUT 107 FILES`` (``yosys synth_ecp5 -nowidelut``,
then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 107 --placer static``, ``OOC_SEED`` 1 to 3). LUT4 is nextpnr's count
of ``TRELLIS_COMB`` cells, which includes carry and distributed RAM cells.
The wrappers were run with their six source files each::

    for n in 1 2 3; do
        OOC_SEED=$n bash scripts/ooc.sh chamber_back_phi build/ooc/phi_s$n 107 \
            rtl/core/chamber_back_phi.v rtl/core/chamber_filter.v \
            rtl/core/global_coords.v rtl/core/late_kill_table.v \
            rtl/core/output_scheduler.v rtl/core/tile_select.v
    done
    for n in 1 2; do
        OOC_SEED=$n bash scripts/ooc.sh chamber_back_theta build/ooc/theta_s$n 107 \
            rtl/core/chamber_back_theta.v rtl/core/theta_select.v \
            rtl/core/global_coords.v rtl/core/late_kill_table.v \
            rtl/core/output_scheduler.v rtl/core/tile_select.v
    done

.. list-table:: Back ends, out of context
   :header-rows: 1

   * - Version
     - Phi LUT4
     - Phi FF
     - Theta LUT4
     - Theta FF
   * - first version
     - 6,856
     - 2,626
     - 5,128
     - 1,623
   * - reduction
     - 3,947
     - 2,267
     - 2,907
     - 1,584
   * - early input query
     - 4,102
     - 2,290
     - 3,021
     - 1,591
   * - area round
     - 3,371
     - 1,974
     - 2,574
     - 1,484
   * - runner-up, deferred and fast filter kills
     - 4,958
     - 2,219
     - 3,418
     - 1,530
   * - filter kill lanes
     - 5,189
     - 2,238
     - 3,418
     - 1,530
   * - scheduler queries of the held items
     - 5,611
     - 2,276
     - 3,824
     - 1,536
   * - filter sharer slots in the compare stage
     - 5,641
     - 2,285
     - 3,824
     - 1,536
   * - filter readings by the scheduler
     - 6,776
     - 2,840
     - 3,833
     - 1,506
   * - filter records in distributed RAM (present)
     - 5,856
     - 2,711
     - 3,833
     - 1,506

The present version reaches 114.0, 119.9 and 116.0 MHz in phi (seeds 1, 2
and 3) and 108.8 MHz in theta (seed 1, theta unchanged since the filter
readings). With the filter readings before the records moved to RAM, phi
reached 114.4, 114.3 and 115.9 MHz. With the filter's kill lanes the
phi back end reached 116.5, 101.7 and 111.2 MHz and theta 111.3 and
111.7 MHz (seeds 1 and 2). The phi back end
reached 105.0, 105.7 and 103.2 MHz with the held-item queries, 107.4, 104.3
and 106.9 MHz with the kill lanes, 107.3, 113.3 and 111.3 MHz before them,
and 117.7, 113.5 and 115.3 MHz in the area round, when theta reached 114.2
and 117.4 MHz. The phi back end takes 2 EBR and the theta back end 6, both
2 MULT18X18D. The targets are 3,000 LUT4 for the phi back end and 2,500
for the theta back end, and 107 MHz on seed 1 and on one of seeds 2 and 3.
The timing target is met in phi on all three seeds, and neither LUT target
is met.

With the kill lanes and the held-item queries, the worst phi path on all
three seeds ran again through the duel of the chamber filter. The sharer's
slot was encoded from the valid bits and the registered match vector and
then addressed the record RAM, 9.53 ns on seed 1::

    filter.valid_TRELLIS_FF_Q_5.Q -> index1 -> record1 DPRAM
        -> CCU2C chain -> dies -> next_valid -> filter.valid_TRELLIS_FF_Q.DI

The compare stage now finds the slot of each sharer and registers it, so
the record read starts from a flip-flop. The search leaves out the slot of
the candidate ahead, and the register takes that slot instead when the
candidate ahead survives and shares the segment, which its ``dies`` tells
within the cycle. This cost 30 LUT4 and 9 flip-flops. With the filter
readings (section Filter readings below) the duel needs no sharer slot.
The worst phi paths are now the compare stage's key comparison to the
candidate's own record (seeds 1 and 3, 8.74 and 8.63 ns) and the table's
next-cycle records to an early query (seed 2, 8.75 ns).

The reduction from the first version came from these changes:

- The late-kill table answers every query in its own cycle from the
  records, with no queries that also decode the vectors of the query's
  cycle. The scheduler asks once for its input item and once for the entry
  of the next handoff or last look, instead of three times, and the
  counters count streams per cycle instead of bits.
- The scheduler keeps only an occupied bit per entry in flip-flops. A
  filter kill reads the tag of its stamp's entry instead of being compared
  with all 32 entries.
- The theta selection writes each stream into its own bank, shared by the
  categories, which halves the queue memory and removes the data
  multiplexers and the late kill's survivor multiplexer.

An early query for the scheduler input, answered on the next cycle's
records, was then added for timing. The area round below removed it again.

Area round
^^^^^^^^^^

Each step was measured on seed 1, and every step kept the cycle-by-cycle
comparison with the model.

.. list-table::
   :header-rows: 1

   * - Step
     - Phi LUT4
     - Phi FF
     - Phi MHz
     - Theta LUT4
     - Theta MHz
   * - start
     - 4,102
     - 2,290
     - 120.7
     - 3,021
     - 111.6
   * - filter records in distributed RAM
     - 3,705
     - 2,030
     - 116.4
     - 3,021
     - 111.6
   * - selection payload in block RAM, small trims
     - 3,631
     - 1,956
     - 108.3
     - 2,736
     - 109.9
   * - coordinates: kill on ``cid``, output loaded with valid
     - 3,560
     - 1,961
     - 119.4
     - 2,741
     - 109.2
   * - coordinates: saturation on the sign bits
     - 3,519
     - 1,961
     - 109.0
     - 2,708
     - 113.1
   * - same-cycle input query on its own id copy
     - 3,371
     - 1,974
     - 117.7
     - 2,574
     - 114.2

The chamber filter spent about 270 LUT4 on 16 rank comparisons on carry
chains and about 240 on selecting the victims' stamps and ``cid`` by
AND-OR. It now encodes the sharer's slot and reads the rank and the kill
fields from distributed RAM, with one comparison per sharer. The first
version of this put the encoding, the RAM read and the comparison in front
of the valid-bit update, seven LUT levels and a carry chain, 9.2 ns::

    filter.valid_TRELLIS_FF_Q_14.Q -> index0 -> record0 DPRAM
        -> CCU2C chain -> dies -> expire -> filter.valid_TRELLIS_FF_Q_12.DI

Comparing one key as a subtraction, and selecting between valid bits formed
for both outcomes of the duel, brought it to 116 MHz. The compare stage
also writes the ids a cycle early, which removed the bypass lane of the
candidate ahead.

The selection's two banks took 44 DPR16X4, 264 LUT4. They moved to four
DP16KD read with the pop decision as the address. Without the
``no_rw_check`` attribute Yosys adds bypass registers for a read and a
write of one word in the same cycle (226 flip-flops), which the ring of
``2 * DEPTH`` words makes impossible.

Matching the coordinates' kills on ``cid`` saved about 60 LUT4, but the
phi back end fell to 102.6 MHz on seed 1 (104.6 and 107.2 on seeds 2 and
3). The worst path ran from the coordinates' output register through the
scheduler's tag RAM, which synthesis reads with a registered address for
``in_tag``, and the kill compare of the holder to the RAM write enables::

    coords.out_item_TRELLIS_FF_Q_75.Q -> scheduler.tag_ram DPRAM
        -> kill_holder -> in_held -> take_unless_killed
        -> scheduler.id_ram.0.0 WRE                       9.74 ns

Synthesis had taken the item's stamp flip-flops as that address register.
Loading the output register only with a valid item gave the read its own
register and brought the phi back end to 119.4 MHz.

The early query cost about 190 LUT4 per stream against 88 for a same-cycle
query, because it forms the next set bit and generation of all 32 records.
It was added when the worst path ran through the input lookup. With the
scheduler's tag read in its own register, a same-cycle query on the
output item's ids reached 103.6, 113.3 and 110.9 MHz, still with the tag
path worst, and the same query on a separate copy of the ids
(``out_query``) 117.7, 113.5 and 115.3 MHz.

What remains in the phi back end, from ``yosys stat`` with the hierarchy
kept (LUT4 and carry cells, distributed RAM at six cells each): the
late-kill table about 1,060, the scheduler about 1,140, the filter about
740 and the coordinates about 270. The table's ageing compares take about
380 of its LUT4 and its three same-cycle queries about 530.

The counters and the event logic that feeds only them are a large share
out of context. With the ``counters`` port tied off in a copy of each
wrapper, the phi back end takes 2,674 LUT4 and 1,610 flip-flops
(114.4 MHz) and the theta back end 2,140 and 1,173 (115.3 MHz), seed 1.
The image leaves the port open, so these are the figures that the image
sees.

Reaching 2,000 LUT4 as built would need changes of the model, such as a
record memory that may end anywhere between 46 and 54 BX, which would let
the table keep three BX bits instead of six.

The first version's timing fixes are kept below.

The first version missed 107 MHz in every unit but the global coordinates
and the late-kill table.

.. list-table:: Fmax (MHz), seed 1
   :header-rows: 1

   * - Unit
     - First version
     - Final
   * - ``chamber_filter``
     - 91.4
     - 138.4
   * - ``theta_select``
     - 92.9
     - 119.5
   * - ``output_scheduler``
     - 70.1
     - 127.3
   * - ``chamber_back_phi``
     - 71.4
     - 101.8
   * - ``chamber_back_theta``
     - 73.7
     - 115.5

On seeds 2 and 3 the phi back end reaches 112.3 and 112.6 MHz, and the
theta back end 113.8 and 110.6 MHz. The phi back end's worst path runs
from the filter's kill ports through the scheduler's kill compare of the
input entry and the write decision to the state of the 32 entries, nine LUT
levels of which more than half the delay is routing. It meets the 80 MHz
core clock with margin, but not 107 MHz on every seed. Each unit alone
meets 107 MHz.

The causes and fixes, in the order they were found:

- Events were counted straight into the counters, and popcounts sat behind
  the deepest logic. Registering the events first moved every counter to
  c + 2.
- The chamber filter's kill ports used priority encoders over 16 slots,
  14 LUT levels. The separate SL1 and SL3 match vectors and the AND-OR
  selection removed them.
- Without wide multiplexers a 32-way selection is five LUT levels. The
  scheduler's selections by input address and by handoff address, its
  holder's rank, whether the input entry is held, and its late-kill
  lookups therefore moved one cycle ahead. The entry fields are selected
  before the kill compare, so the kill ports meet only the compare.
  Synthesis merged the rank register back into the RAM as a read port with
  an address register, which put the read into the next cycle again, so the
  rank is registered as an inverted key.
- In the theta selection the head's deadline test waited for the queue
  RAM, and the late kill of stream 0 steered 432 data multiplexers. The
  head stamp register and the shared survivor multiplexer removed both.
- The late-kill table's age compare sat in front of every lookup. It now
  feeds only the set bits' flip-flops, from a BX registered one cycle ahead.

Disagreements with the specification text
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL follows the model where the text is silent or differs:

- The chamber filter section does not say which kill port carries which
  victim. The model lists the victims in history order. The RTL puts the
  losing candidate or the SL1 sharer on port 0 and the SL3 sharer on port
  1, which gives the same back end.
- The output section clears a late-kill record's set bit when its age
  reaches 48. The RTL clears it one cycle earlier, at the end of the phase
  1 cycle of age 47, which gives the same answers while ``core_bx`` counts
  normally.
- The model counts a handed-off slot word of zero as an empty slot as well
  as a sent one. A primitive always has a quality of 1 or more, so this
  does not occur, but the RTL counts it in the same way.
- The port lists of the global coordinates and the scheduler name only the
  items and kills. The RTL adds ``next_address``, ``next_query``, the
  late-kill queries described above and a 16-bit ``count_*`` output per
  counter.
- The chamber filter section says that the global coordinates cancel an
  item whose ``stamp`` and ``cid`` match a kill. The RTL matches ``cid``
  alone, which names the same item in both back ends (see the global
  coordinates above). Fed alone with kills whose ``cid`` belongs to
  another item in flight, as no back end produces, the unit differs from
  the model's. The scheduler matches the kills with its input item in the
  same way.

Area round, output scheduler
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scheduler was measured alone with ``scripts/ooc.sh output_scheduler
OUT 107 rtl/core/output_scheduler.v`` and inside the phi back end with
the wrapper's five source files, seed 1. Every step kept the unit
testbench passing in Icarus and Verilator for both images.

.. list-table::
   :header-rows: 1

   * - Step
     - Alone LUT4
     - Alone MHz
     - Phi back end LUT4
     - Phi back end MHz
   * - start
     - 1,213
     - 133.2
     - 3,371
     - 117.7
   * - occupied bits loaded through their enables
     - 1,171
     - 126.3
     - 3,314
     - 113.7
   * - age limits without carry chains (not kept)
     - 1,150
     - 128.1
     - 3,323
     - 108.7

On seed 2 the kept version reaches 115.9 MHz alone and 111.9 MHz in the
phi back end. The FF count stays at 277 alone and 1,974 in the back end. Comparing the
arrival and held age limits with their constants bit by bit saved 21 LUT4
alone but cost 9 in the back end and brought its worst path (the tag read
of the input entry through ``in_held``, the coordinates' valid, ``take`` and
the holder key forward) to 108.7 MHz, so it was not kept. The kept
version passed the full top-level run of both images.

In Yosys ``stat`` the scheduler has 52 DPR16X4, 101 CCU2C and 583 LUT4.
The counters take 72 of the CCU2C, 157 flip-flops and about 70 LUT4 of
event logic. The distributed RAMs are 312 cells: the tag is read at four
addresses (two kill ports, the input entry and the look entry), so it is
held four times, and every 32-entry RAM is two 16-word halves and a
multiplexer. By the names in the netlist, the occupied bits with their
four decoders and their selections at the input and look entries take
about 210 LUT4, and the kill counters' held and sent tests about 85, most
of it the two 32-way selections of the occupied bit at the kill stamps.

A block RAM for the slot word would save about 120 LUT4 per group. The
look entry is known three cycles ahead, but an item written one cycle
before its handoff (phase 1 of BX ``s + 29``) must still be handed off,
so the block RAM would need a 40-bit bypass register and multiplexer, and
it would take two of the device's EBR per group. We did not make this
change.

A planted fault that left the look clear out of the occupied bits made
the unit testbench fail in both images and both simulators.

Logic cells
~~~~~~~~~~~

The phi image packed to 96 % of the device's logic cells and did not
route, so this round counted only nextpnr's ``TRELLIS_COMB`` cells and let
the flip-flops grow. Every step kept the unit testbench passing in Icarus
and Verilator in both images, and each was measured with the out-of-context
commands above on seed 1.

We first measured the parts alone with their counters left open, as the
image sees them (Yosys cells, LUT4 plus two per CCU2C and six per
DPR16X4):

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - Now
   * - ``late_kill_table``, three queries
     - 962
     - 650
   * - ``output_scheduler``, phi
     - 841
     - 763
   * - ``chamber_filter``
     - 564
     - 486
   * - ``global_coords``
     - 212
     - 180
   * - ``theta_select``
     - 374
     - 374

The table was the largest part. Its ageing took six LUT4 per record and
each of its six selections about 97, where four and 60 are enough. Both
are now built as described in the late-kill table section.

.. list-table::
   :header-rows: 1

   * - Step
     - Phi LUT4
     - Phi FF
     - Phi MHz
     - Theta LUT4
     - Theta MHz
   * - start
     - 3,241
     - 1,900
     - 110.8
     - 2,518
     - 115.0
   * - table: ageing in pairs without phase, multiplexer trees
     - 2,949
     - 1,900
     - 112.9
     - 2,180
     - 103.3
   * - theta entry queries left to synthesis
     - 2,949
     - 1,900
     - 112.9
     - 2,231
     - 112.9
   * - filter: registered slot and either-match vectors, expiry without phase
     - 2,912
     - 1,932
     - 109.9
     - 2,231
     - 112.9
   * - scheduler: kills at the look and holder through the kill match,
       input kill on ``cid``, occupied selections as trees
     - 2,820
     - 1,928
     - 116.0
     - 2,210
     - 107.1
   * - table: generation compared per half, ``uses`` inside the lookup
     - 2,811
     - 1,928
     - 109.4
     - 2,245
     - 116.5
   * - coordinates: bending sum from the position sum
     - 2,775
     - 1,927
     - 112.6
     - 2,204
     - 112.9
   * - scheduler: ``stamp[5]`` of the input entry in the rank RAM
     - 2,773
     - 1,927
     - 111.9
     - 2,199
     - 111.0
   * - filter: kill ports by sharer, not in history order
     - 2,736
     - 1,926
     - 110.0
     - 2,199
     - 111.0
   * - lint clean-up, ``cid`` counter with an enable (present)
     - 2,743
     - 1,926
     - 112.0
     - 2,198
     - 113.3

On seed 2 the present version reaches 109.8 MHz in phi and 107.2 MHz in
theta, against 111.8 and 110.3 MHz at the start. Yosys maps every small
change a little differently, so steps of about ten cells are within its
noise. With the counters left open, as in the image, the phi back end went
from 2,647 to 2,138 cells (1,536 to 1,563 flip-flops, 115.4 MHz) and the
theta back end from 2,145 to 1,803 (114.0 MHz), so the four phi back ends
should take about 2,000 cells less in the image.

These steps were tried and not kept:

- A register of LUT cells behind the look ids, so that Yosys cannot move
  the id RAM read into the query's cycle, cost 28 LUT4 and brought phi to
  106.0 MHz.
- Decoding the input address apart from ``take``, to shorten the path from
  the input query to the occupied enables, cost 66 LUT4 and theta reached
  only 102.9 MHz on seed 2.
- Tree selections for the theta entry queries gave 2,235 cells and
  105.9 MHz on seed 2, and a synthesized selection for the phi entry query
  2,779 cells.
- Leaving the theta input query to synthesis as well costs 43 cells and
  gives 112.3 and 118.4 MHz on seeds 1 and 2. It is the first change to
  make if the theta back end needs margin.

The worst paths on seed 2 now run from the scheduler's input query through
a selection tree to ``take``, which ends at the occupied bits in phi and at
the distributed RAM write enables in theta::

    coords.out_query -> lookup0 gen_select.low -> .high -> half_select.low
        -> .high -> same_generation -> found -> scheduler.in_late_kill
        -> take_unless_killed -> scheduler.id_ram WRE

What is left in the phi back end, with the counters open, is mainly the
table's six selections (about 390 LUT4) and 64 ageing compares (256), the
scheduler's 46 DPR16X4 (276) and its occupied bits with four decoded
addresses (about 180), and the filter's 32 id compares (160). The counters
and their event logic take about 600 more cells out of context. Two model
changes would cut further:

- A record memory that may end anywhere between 46 and 54 BX lets each
  record keep three BX bits, two LUT4 per record instead of four, about 130
  cells per back end.
- Asking the late-kill table only at the scheduler input, and not at the
  filter entry, removes one query of two selections, about 130 cells per
  phi back end. The filter would then keep late-killed candidates in its
  history, which changes its duels.

The area round was verified as follows:

- the unit testbench in Icarus and Verilator, and eight more vector seeds
  (11 to 18 of ``model/vectors/chamber_back.py --seed``) in Verilator,
- the quick top-level run of both images, and the Verilator lint of both
  images,
- the synthesized phi back end, simulated in Icarus with the Yosys ECP5
  cell models against the same vectors. The DSP and EBR models give unknown
  values in the arctangent fields, so those 24 slot bits were not compared,
  and the start version shows the same. The theta netlist gives the same
  output, mismatches included, as the start version's netlist, because its
  queue EBR reads unknown values in that model.

Planted faults, one at a time, each made the unit testbench fail in
Verilator: the second table of ``back_mux4`` one bit off (also in the phi
netlist), the record memory one BX short, the generation compared on one
bit, the filter expiry without stamp bit 4, the kill of the holder, of the
look entry and of the input item each tested on port 0 only, the constant
68 of the coordinates as 64, port 1 valid only with both sharers, and the
holder's ``stamp[5]`` taken from the wrong rank bit. The faults in phi
logic left the theta testbench passing, as its kill ports are tied off.

Registered input answer
~~~~~~~~~~~~~~~~~~~~~~~

In the fourth theta place and route (run record "Theta image, fourth
place and route") the worst ``core_clk`` path, 14.84 ns against 12.5 ns,
ran inside the back end of group 3 from ``out_query`` through the input
lookup of the late-kill table and the scheduler's ``take`` to the write
enable of the id RAM. The placer had spread the back end over most of the
die's height, and the path had 12.56 ns of routing in three long hops.
Out of context on seed 1 the same query was the worst path of both
images, to the slot RAM's write enable in theta and to the holder key in
phi. Shaving LUT levels could not remove the hops, so the path was cut
with a register.

The input query is now asked one cycle ahead and answered from a register
of the table (see the late-kill table above). The lookup ends at that
register, and ``take`` starts from it, the item register and the
registered holder. This differs from the early query of the reduction,
which formed the next
set bit and generation of all 32 records at about 190 LUT4 per stream.
Here only the queried record's change is selected, at about 115 LUT4 per
stream. Every port of the table's other queries, of the scheduler and of
both wrappers keeps its cycle, so the output slots do not move.

The new worst path out of context on seed 1 in theta runs inside the
table, from a record's BX through its ageing compare and the ``changed``
selection to the answer register, 12 LUT levels. In phi it is the chamber
filter's sharer record and duel. On the full device the late-kill
vectors now pass the ``written`` and ``changed`` selections before the
answer register, so their route from the ghost filters counts against
that path, where it met only the record enables before.

.. list-table:: Back ends out of context, seeds 1 and 2 (RTL of the
   registered answer, commit fce6267, against its start)
   :header-rows: 1

   * - Back end
     - LUT4
     - FF
     - EBR
     - MHz
   * - phi, start
     - 2,779
     - 1,926
     - 2
     - 116.85, 113.87
   * - phi, registered answer
     - 3,006
     - 1,913
     - 2
     - 115.61, 117.92
   * - theta, start
     - 2,242
     - 1,405
     - 6
     - 106.45, 114.81
   * - theta, registered answer
     - 2,470
     - 1,390
     - 6
     - 116.78, 122.50

The unit testbench passed in Icarus and Verilator for both images. It
compares the back ends with the model, but it did not fail when the
``changed`` term was left out, because its streams seldom change a record
in the cycle before an item that names it. A second bench
(``tb_late_kill_early``, run by the same script) therefore drives the
table with five queries on a pool of four slots and four generations per
stream, with quiet stretches that let records reach 48 BX, and compares
every early answer, tree and direct, with the same-cycle answer of the
next cycle, for 12,000 cycles in Icarus and 100,000 in Verilator. It requires at least 20 answers that a
record written in the cycle before turned on and 20 that a record aged
out or overwritten in the cycle before turned off. Left without
``changed``, the table failed it in Verilator. Left without ``written``,
it failed the model comparison of both back ends in Icarus and Verilator.
The full top-level run of both images passed, with no latency error.

Runner-up
~~~~~~~~~

The scheduler's second bank doubles its distributed RAMs and adds one
late-kill query per back end, the ``best`` and ``crowded`` bits and their
selections, and one counter. Out of context on seed 1, with the commands
above:

.. list-table:: Back ends out of context, seed 1
   :header-rows: 1

   * - Back end
     - LUT4
     - FF
     - DPR16X4
     - MHz
   * - phi, one item per entry
     - 3,006
     - 1,913
     - 58
     - 115.61
   * - phi, runner-up
     - 4,355
     - 2,079
     - 116
     - 113.75
   * - theta, one item per entry
     - 2,470
     - 1,390
     - 46
     - 116.78
   * - theta, runner-up
     - 3,418
     - 1,530
     - 84
     - 116.02

The first version of the runner-up reached 86.4 MHz in phi and 92.5 MHz
in theta. Its worst paths selected the look entry's occupied bits through
``back_mux32``, then the bank to send, the slot word and the empty-slot
test, and in phi ran from the kill ports through the tag RAMs and the
input decision to the RAM write enables::

    scheduler.occupied -> ahead[1].look_select -> look_best_select
        -> look_slot -> handoff_send -> events            10.81 ns

Five changes brought both back ends above 107 MHz:

- The look entry's occupied bits, tags, ``best`` and ``crowded`` are
  registered one cycle ahead, and the empty slots are counted from the
  output register.
- The input keys are registered as best and runner-up, so ``take`` waits
  for one comparison and no bank selection.
- The occupied and ``best`` bits are updated on every written input. Only
  the RAM write enables wait for the comparison.
- Kills at the input and look entries are compared with registered tags.
- The input's deadline test is registered one cycle ahead for both values
  of ``stamp[5]``, from ``next_address`` and the next cycle's BX count.
  This relies on ``core_bx`` advancing after every phase 1 cycle.

The worst paths on seed 1 are now the chamber filter's sharer record in
phi and the table's early input query in theta, as before the runner-up.

In the phi image the four back ends take about 5,300 LUT4 more, and in
the theta image about 3,700.

The unit testbench's random streams hold several items per slot and kill
held items often, so they exercise the runner-up: the model sends a
runner-up 43 times in the phi streams and 29 times in the theta streams.
Both back ends passed it in Icarus and Verilator. The back ends with one
item per entry failed it against the same vectors in Verilator, in phi
first with an empty slot where the model sends the runner-up, and in
theta first in the late-cancel and slot-drop counters.

The selection and the chamber filter drop late items before the
scheduler's deadline, so those benches cannot see the scheduler's own
deadline test. ``tb_scheduler_deadline`` drives the scheduler alone with
an item of random stamp in every cycle, announced on ``next_address``, and
compares ``count_late_drops`` with the late items counted in the bench,
20,000 cycles in Icarus. The deadline formed with this cycle's
``core_bx`` in place of the next cycle's passed the back-end benches but
failed this one.

Filter readings
~~~~~~~~~~~~~~~

The chamber filter no longer sends kills. The scheduler reads it before
each handoff and last look (see the chamber filter and scheduler sections
above). The kill lanes, their picks and fast kills, the killer and victim
RAMs, the verdict pointers, the kill compares of the coordinates and the
scheduler's kill ports with their tag reads and clears are gone. The
filter gained a key and a record per slot in flip-flops, 16 key
comparisons in the compare stage, two 16-way readings and three stages of
records in flight, and the table three ``ALL`` queries in place of the
killer query. Out of context, with the commands above:

.. list-table:: Phi back end out of context
   :header-rows: 1

   * - Version
     - LUT4
     - FF
     - MHz, seeds 1, 2, 3
   * - kill lanes (efef559)
     - 5,641
     - 2,285
     - 116.50, 101.69, 111.21
   * - four slot readings
     - 7,093
     - 2,753
     - 109.02, 107.11, 111.36
   * - two slot readings and records in flight
     - 6,776
     - 2,840
     - 114.42, 114.34, 115.92
   * - own record in RAM, received record by bus
     - 6,196
     - 2,824
     - 116.01, not run, not run
   * - received records by slot
     - 6,080
     - 2,728
     - 116.27, not run, not run
   * - own record id by slot
     - 5,882
     - 2,728
     - 113.86, 116.67, 117.52
   * - records in flight from the slot vectors
     - 5,856
     - 2,711
     - 113.99, 119.88, 116.04

The readings cost 1,135 LUT4 and 555 flip-flops per phi back end, about
4,500 LUT4 in the phi image. Each 16-way reading of 18 bits takes about
190 LUT4 in Yosys. Carrying the records of the two items nearest the
scheduler costs three stages of two id compares and one key comparison,
and saved 317 LUT4 against two more readings for a gain of 87 flip-flops.

The first version missed 107 MHz with the over bit of the candidate's own
record, a chain over the 16 slots behind the key comparison, and then,
with a tree for it, passed on all three seeds. With the records in flight
the scheduler selected a bank's record before the table queries, and
seed 1 fell to 105.15 MHz on that path::

    filter.read_record -> scheduler.reading.record0 -> lookup0 gen_select
        -> half_select -> same_generation -> found -> reading.dead
        -> reading.dead_bank                                   9.51 ns

The selection now happens at the filter's reading register, where the
scheduler's write decision meets only a multiplexer in front of a
flip-flop, as its forward of the look entry's ids does.

Theta's scheduler leaves the reading off, and its kill ports were tied off
before. Its netlist differs only where the kill ports' dead logic was
kept: the scheduler's ``filter_cancels`` and ``filter_kill_misses``
counters, held at zero in theta, no longer take flip-flops, and the
coordinates lose ``filter_kills``. Out of context on seed 1 the theta back
end gives 3,833 LUT4, 1,506 FF and 108.79 MHz, against 3,824 LUT4, 1,536 FF
and 111.32 MHz before. The table and the selection are identical cell for
cell, and the scheduler has 9 LUT4 more and 14 FF fewer.

We then cut the filter at unchanged function, in four steps, each with
the phi benches and the three seeds (the middle two on seed 1 only):

- The own part of every record moved to distributed RAM, written at the
  verdict, and the received part to flip-flops that load a shared bus with
  an enable. This removed the 2:1 and 3:1 multiplexers in front of the
  record flip-flops of every slot.
- A received record holds the better sharer's slot number instead of its
  id, and the readings look the id up in a RAM copy of the ids. Each
  reading selects 6 bits fewer of the 16 slots.
- The own record takes the sharer's id from the same copy, addressed by
  the OR of the sharers' slot numbers, in place of two 16-way AND-OR trees
  of 7 bits.
- The records in flight take their updates from the verdict stage's slot
  vectors, in place of three key comparisons and six id compares.

.. list-table:: Chamber filter alone in Yosys (``-noflatten``)
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
   * - two slot readings and records in flight
     - 2,496
     - 198
     - 0
     - 1,439
   * - own record in RAM, received record by bus
     - 2,118
     - 198
     - 10
     - 1,427
   * - received records by slot
     - 1,932
     - 198
     - 18
     - 1,331
   * - own record id by slot
     - 1,776
     - 198
     - 22
     - 1,331
   * - records in flight from the slot vectors
     - 1,796
     - 177
     - 22
     - 1,277

The phi back end fell by 920 ``TRELLIS_COMB`` and 129 flip-flops, about
3,700 cells over the four back ends. Its ``TRELLIS_RAMW`` count, which
nextpnr lists apart from ``TRELLIS_COMB``, rose from 100 (the Yosys
``DPR16X4`` count of the version before) to 122. The last step gained 21
carry cells and 54 flip-flops, while ABC gave it 20 LUT4 more, within the
variation of the mapping: removing one unused register from the same
source moved the count by 24 LUT4. The worst path on seed 1 is the
own record's over bit behind the key comparison (8.77 ns). The theta back
end maps to the same cells as before, name for name, because none of its
sources changed.
