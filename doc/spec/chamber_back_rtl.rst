Chamber back end RTL
--------------------

Each link group has one back end from the chamber candidates (phi) or the
released segments (theta) to the output slot. ``chamber_back_phi`` holds a
late-kill table, the chamber filter (``chamber_filter``), the global
coordinates (``global_coords``) and the output scheduler
(``output_scheduler``). ``chamber_back_theta`` holds the same units with the
two-chamber selection (``theta_select``) in place of the filter. The theta
scheduler (``FILTER`` 0) takes every late-kill answer from the table. The phi
scheduler (``FILTER`` 1) takes its late-kill answers and its dead readings
from the chamber filter by ``cid``, and the phi table answers the filter's
entry alone.

Every unit runs on ``core_clk`` with a synchronous active-high ``rst``.
While ``rst`` is asserted no input is accepted, and from the cycle after
the first reset cycle every valid output is low and every counter is zero.
``phase`` and ``core_bx[5:0]`` are the core's phase and the low six bits of
its BX count. Each output port in cycle c shows exactly what the model
unit's ``clock()`` returns for cycle c, counted from the release of the
reset.

We rely on ``core_bx`` advancing by one after every phase 1 cycle, also
during reset. The scheduler's handoff and last-look addresses and its
deadline test are computed ahead from this, which the shell's BX counter
guarantees.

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

A query is made for an item's ``{id1, id0}`` and ``uses``, and answers in
its own cycle on the records written before it with two 32-way selections
of three bits (set bit and generation). The phi back end asks one query,
for the candidate on the chamber filter's input with ``uses`` 3. The theta
back end asks eight:

- the selection entry of each stream (one stream each),
- the two items of the next handoff or last look,
- one cycle ahead, the scheduler input, the two held items of its entry and
  the item written before it (below).

Each selection (``late_kill_lookup``) is the kill test of the matcher and
the refit (``tile_kill32`` in ``rtl/core/tile_select.v``). The set bit and
each generation bit of the slot are picked in two 16-way groups, each the
eight LUT4 of a logic tile with the tile's ``PFUMX`` and ``L6MUX21``
multiplexers, which nextpnr packs with the LUTs and counts as no further
logic cells. The first LUT of a generation group compares the picked bit
with the id's generation bit on its free fourth input. One LUT per half
joins the three bits and a ``PFUMX`` on ``id[4]`` picks the half, 50 LUT4
in all, and the stream's ``uses`` bit meets the other stream's answer in
the LUT that combines them. A tree of 4:1 multiplexers takes 60 LUT4 and
Yosys's own map of the selection about 97, because ABC9 maps for depth.
The scheduler reads its occupied, best and crowded bits with the 32-way
selection of the same file (``tile_select32``), and the chamber filter
picks its late-kill bits with it.

The entry queries of the theta back end feed the queue update, and the
tree is two LUT levels deeper than the selection that Yosys maps. The
parameter ``DIRECT`` leaves those two queries to synthesis. They use one
stream each, so this costs little area.

The theta scheduler registers the two handoff answers for the next cycle,
so the handoff and the last look see the records of the cycle before.

The theta scheduler's input queries are asked one cycle ahead (bit q of
``EARLY``) and answered from a flip-flop of the table, so the scheduler's
write decision starts from a register. There are four of them:

- the item that will be on ``out_item`` of the global coordinates in the
  next cycle (``next_query``),
- the two held items of that item's entry, whose ids the scheduler reads
  from its id RAMs at ``later_address`` two cycles ahead (``held_ids``,
  ``held_uses``),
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
bit, 192 per table. The phi table has no early query, and synthesis
removes them there.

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
     - queries q with bit q set answer whether every used id is named,
       set by neither back end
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
       assigned, late-kill vectors picked at the ids, stale test of the
       ids, coordinate item registered
   * - c + 1
     - ``item_valid`` and ``item``, ids and key compared with the 16
       history slots, vectors picked again, slot ``cid[3:0]`` written at the
       end of the cycle
   * - c + 2
     - first replay step of the slot
   * - c + 3
     - the slot's survival and live bits hold for the candidate, which
       takes part in the replay of the others
   * - c + 4
     - ``arriving_valid`` and ``arriving_cid``, one cycle before the item
       reaches the scheduler

Every history slot keeps its state in flip-flops:

.. list-table:: Registers of slot n
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``history_id0``, ``history_id1``
     - 7, 7
     - SL1 and SL3 ids
   * - ``history_key``
     - 15
     - ``{quality, ~chi2}``
   * - ``history_stamp``
     - 5
     - ``stamp[4:0]``, for the expiry
   * - ``high``
     - 1
     - ``cid[4]``
   * - ``occupied``, ``present``
     - 1, 1
     - written since reset, takes part in new relations
   * - ``named``, ``stale0``, ``stale1``
     - 1, 1, 1
     - late-killed, SL1 or SL3 id no longer names the segment
   * - ``shared[n]``, ``beats[n]``
     - 16, 16
     - bit m: the entry of slot m shared a segment with the candidate of
       slot n when n was written, and also was not worse
   * - ``surv``, ``frozen``
     - 1, 1
     - survives its entry, takes no further replay step

A 16-bit thermometer (``newest_below``) marks the slots at or below the
newest one. Slots are written in ``cid`` order, so it gives the entry order
of any two slots (``older``). A bit of a column counts only while slot m is
older than slot n.

The compare stage compares the registered item's SL1 and SL3 ids with
those of every slot and its key with every slot's key on a carry chain
(``better`` is set when the item's key is strictly higher). A slot takes
part when it is present, does not age out in this cycle and is one of the
``W`` slots before the item's own. The ids and key are written at the end
of the cycle, so the candidate behind compares with them without a
bypass.

Late-kill bits
^^^^^^^^^^^^^^

Each slot picks the bit of its SL1 id from ``late_kill_mask0`` and that of
its SL3 id from ``late_kill_mask1`` with ``tile_select32``, and a stale bit
masks each pick. The OR of the unmasked picks is ``hit``, and ``named``
collects the hits from the slot's write on. The entering candidate is
picked in cycle c and again in cycle c + 1, and its slot takes the OR of
both as its first ``named`` bit. The generations of the vectors are not
used.

An id is stale at entry when its ghost filter's last released id
(``last_released0``, ``last_released1``) is 32 or more past it. Before the
first release nothing is stale. After entry, and in cycles c and c + 1, an
id becomes stale when its ghost filter releases another generation of the
same ghost-filter slot. The phi wrapper takes the released ids from the
``id`` field of the ghost filters' released segments.

Replay
^^^^^^

``surv`` is advanced by one step in every cycle, from the registers of the
cycle. For every pair of slots the step forms:

- ``killer[m][n]``, set when slot n is newer than slot m, shares a segment
  with it without being worse (``shared[n][m]`` and not ``beats[n][m]``)
  and survives,
- ``valid_at[e][f]``, set when slot f survives and none of its killers lies
  strictly between f and e in slot order, so that f was still valid when e
  entered (a fixed mask of the slots between f and e per pair),
- ``reach[f]`` for slot e, set when slot f is older than e, beats it
  (``beats[e][f]``) and ``valid_at[e][f]`` is set. It is kept as a net of
  its own, which kept synthesis from folding the late kills into it.

Slot e is ``beaten`` when a slot in ``reach`` is not hit in this cycle. The
late kills of the cycle meet the registered terms only in that last AND-OR
tree. The next ``surv`` is clear for the slot written in this cycle, and
otherwise set when the slot is occupied, neither named nor hit, and not
beaten. A frozen slot keeps its ``surv`` and loses it only to a hit. A slot
is live (``alive``) when it survives and has no killer.

A column takes only the rows of the ``W`` = 10 slots before its own in slot
order, so the pairs of the replay that can be set are fixed by the slot
numbers, and synthesis leaves out the other 80 of the 240. The old entry of
the slot being written is 16 candidates older and takes no relation. Every
occupied slot whose column has the old entry's bit set in ``beats`` is
frozen from then on, so that the new occupant of that slot does not change
its past.

Every candidate enters at most 27 BX after its stamp and is written one
cycle later, so a present entry is 1 to 32 BX old at every phase 0 and 1
to 31 BX old in a phase 1 cycle. It ages out when ``stamp[4:0]`` equals
``core_bx[4:0]``, which happens only at age 32 in a phase 0 cycle, so the
compare (two pairs of bits and bit 4) needs no phase term. An entry that
ages out only clears ``present``. Its relations, ``surv`` and ``named``
stay until the slot is written again.

Readings
^^^^^^^^

The filter gives its slot state to the scheduler as vectors of 16 bits:
``slot_occupied``, ``slot_high``, ``slot_alive`` and ``slot_named``, and
the forms of ``occupied``, ``high`` and ``named`` as they will stand in the
next cycle, which include this cycle's write and hits. The scheduler
selects them by ``cid[3:0]`` (see below). The ``cid`` of the candidate in
the compare stage passes three registers to ``arriving_cid``.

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
   * - ``late_kill_mask0``, ``late_kill_mask1``
     - 32, 32
     - late-kill vectors of the SL1 and SL3 ghost filters
   * - ``released_valid``, ``released_ids``
     - 2, 14
     - ids released by the SL1 and SL3 ghost filters, ``{SL3, SL1}``
   * - ``item_valid``, ``item``
     - 1, 89
     - coordinate item, cycle c + 1, ``item`` meaningful with valid only
   * - ``slot_occupied``, ``slot_high``, ``slot_alive``, ``slot_named``
     - 4 × 16
     - per slot: written since reset, ``cid[4]``, live, late-killed
   * - ``slot_occupied_next``, ``slot_high_next``, ``slot_named_next``
     - 3 × 16
     - the same as they will stand in the next cycle
   * - ``arriving_valid``, ``arriving_cid``
     - 1, 5
     - ``cid`` of the item on the scheduler's input in the next cycle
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
   * - ``next_address``, ``later_address``
     - 5, 5
     - ``stamp[4:0]`` of ``out_item`` one and two cycles ahead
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
input's and the late-kill answer does not name it. A bank that matches but
is named is free, and an input written there counts as that item's late
cancel. The input goes to a free bank, to bank 0 where both are free. With
both banks live the theta scheduler (``by_key``) sends it to the runner-up's
bank and writes it if it beats that item by key. In phi (``ranking``) an
item that the filter read dead in the cycle before ranks below every item
that it did not. The input then goes to the best bank when only that one
is dead and to the runner-up's bank otherwise, and it is written if it is
not dead and its target is, or if both are alike and it beats the target
by key. ``best`` then names the other bank if that is live and the input
does not beat it by key, and the written bank otherwise. Every input that
meets two live banks drops one item, the input or the one it replaces, and
sets ``crowded``. An input that is dropped leaves its target bank occupied
and ``best`` unchanged, so the occupied bits and ``best`` are updated on
every input that reaches the write step, and only the RAM writes wait for
the comparison.

At the handoff each occupied bank whose stamp matches is a candidate. A
candidate is cancelled if its late-kill answer is set and it was not
written in the cycle before, and otherwise, in phi, if the filter read it
dead in the cycle before. The ``best`` bank is sent if it is a candidate
that is not cancelled, otherwise the other bank under the same condition.
Every matching bank but the one sent is cleared. The last look clears the
matching bank and counts a late-kill miss if its answer is set, and
otherwise a filter miss if it was read dead.

Filter answers in phi
^^^^^^^^^^^^^^^^^^^^^

In phi every late-kill answer and every dead reading comes from the
chamber filter, selected by ``cid`` one cycle before it is used and
registered. The tag RAMs are read for this at the look address of the next
cycle (``next_look``) and at the input address of the next cycle
(``next_address``). A ``cid`` is held by the filter when its slot is
occupied and ``slot_high`` equals ``cid[4]``, so a slot written again by
another candidate answers for nobody.

.. list-table:: Filter answers, registered in cycle v - 1 for cycle v
   :header-rows: 1

   * - Register
     - Item
     - Vector
     - Used in cycle v for
   * - ``dead_bank``
     - both banks at ``next_look``
     - not ``slot_alive``
     - handoff and last look
   * - ``look_late``
     - both banks at ``next_look``
     - ``slot_named``
     - handoff and last look
   * - ``in_dead_q``
     - both banks at ``next_address``
     - not ``slot_alive``
     - ranking of the held items
   * - ``held_named_q``
     - both banks at ``next_address``
     - ``slot_named_next``
     - live test of the held items
   * - ``written_dead_q``, ``written_named_q``
     - the input item of cycle v - 1
     - not ``slot_alive``, ``slot_named_next``
     - a bank that it was written to
   * - ``input_dead_q``, ``input_named_q``
     - ``arriving_cid``
     - not ``slot_alive``, ``slot_named_next``
     - the input item

The dead readings and the look's late-kill answer take the vectors of
cycle v - 1, which is the reading of the cycle before that the output
section specifies. The answers for the input take the next-cycle vectors,
so they hold the late kills raised before cycle v, as the table's early
queries do in theta. For a handoff in phase 0 of BX s + 30 the reading is
made in phase 1 of BX s + 29, the last input cycle of the slot. A bank
written in that cycle (``look_forward``) takes ``written_dead_q`` and counts
as not late-killed, because the input checked it on the same bits. The
last look's reading is made in the phase 0 cycle before it, and its entry
takes no items. In the same way a bank of the input entry written in the
cycle before (``in_forward``) takes the answers of that cycle's input item,
because the tag read of the cycle ahead cannot see the write.

The phi wrapper ties the scheduler's table answers to zero and leaves its
table queries open. The id RAMs feed only those queries, so synthesis
removes them in phi.

Input and look entries
^^^^^^^^^^^^^^^^^^^^^^

The input entry's fields are selected one cycle ahead from
``next_address`` and forwarded from a write to the same entry in that
cycle: the occupied bits, ``best`` and the ranks with their ``stamp[5]``
(the top bit of the rank RAM, which had a free bit in its last DPR16X4).
The ranks are registered as the keys of the best bank and of the other
one, so the write decision meets only the comparison with the runner-up,
and the comparison with the best item feeds only ``best``. The handoff and
last-look address is registered three cycles ahead from the BX count, and
the look entry's occupied bits, ``stamp[5]`` of both banks, ``best`` and
``crowded`` are registered one cycle ahead in the same way. The look
entries of two cycles in a row are 8 or 9 entries apart, so a look clear
never needs forwarding. The input's deadline test is registered one cycle
ahead for both values of ``stamp[5]``, from ``next_address`` and the next
cycle's BX count.

In theta both banks' ids of the look entry are read from the id RAMs two
cycles ahead into a register, forwarded from a write to the same entry in
that cycle, and the two late-kill queries for them are made one cycle
ahead. An item written into that entry in the queries' cycle has passed
the same records at the input, so it counts as not killed. The held items'
ids of the input entry are read at ``later_address`` in the same way for
the early queries. The empty slots are counted from the output register,
which is one cycle after the handoff like the event register.

An occupied bit is enabled only in a cycle that sets or clears it, and
then loads the set. The decoded input and look addresses therefore meet at
the flip-flop enables, and a write wins over a clear of the same bit. The
occupied bits of each bank are selected at the next input and look
addresses with ``tile_select32``, as are ``best`` at the next input and
look addresses and ``crowded`` at the next look address.

.. list-table:: ``output_scheduler`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``FILTER``
     - parameter
     - 1 in phi, where the chamber filter answers by ``cid``
   * - ``item_valid``, ``item``
     - 1, 79
     - primitive item
   * - ``next_address``, ``later_address``
     - 5, 5
     - ``stamp[4:0]`` of the item on the input one and two cycles ahead
   * - ``input_killed``
     - 1
     - late-kill answer for the input item, from the table's register
   * - ``held_ids``, ``held_uses``
     - 28, 4
     - early queries for the two banks of the next input's entry, bank b
       at ``[14b+13:14b]`` and ``[2b+1:2b]``
   * - ``held_killed``, ``written_killed``
     - 2, 1
     - their answers and that for the input item of the cycle before, from
       the table's registers
   * - ``look_ids``, ``look_uses``
     - 28, 4
     - queries for the two banks of the entry of the next cycle's handoff
       or last look, laid out as ``held_ids``
   * - ``look_killed``
     - 2
     - their answers, same cycle
   * - ``filter_occupied``, ``filter_high``, ``filter_alive``,
       ``filter_named``
     - 4 × 16
     - the chamber filter's slot vectors, phi, zero in theta
   * - ``filter_occupied_next``, ``filter_high_next``,
       ``filter_named_next``
     - 3 × 16
     - the same for the next cycle
   * - ``arriving_valid``, ``arriving_cid``
     - 1, 5
     - ``cid`` of the next cycle's input item, phi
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
``released_valid[1:0]``, ``released_id0`` and ``released_id1`` from the
SL1 and SL3 ghost filters. ``chamber_back_theta`` takes ``seg_valid[1:0]``,
``seg0`` and ``seg1`` and has the parameter ``CHI2_CUT``.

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

``tb/unit/chamber_back`` runs each wrapper in Icarus and in Verilator
against the model's units, wired as in the whole-image model, on vectors
from ``model/vectors/chamber_back.py``. The slot ports are compared in
every cycle and every counter at the end of each quiet stretch. The vectors
hold, in this order:

- directed sections: one item per stamp age up to beyond the last arrival,
  six items for one slot, late kills of held and sent items and in the
  table's last cycles, with a kill of another generation that must not
  cancel, and in phi filter duels, several losers of one stamp beaten in
  the last cycles before their handoff reading, a held item beaten after
  its reading, a loser reprieved or not as its killer is late-killed, and
  entries that age out,
- three sections of generated muons through the model's SL fronts, ghost
  filters and, in phi, matcher and refit, with a reset in mid-traffic in
  the third,
- random traffic with ids often drawn from the last 24 of each stream, so that
  candidates share segments, and late kills of those ids, 4,000 cycles with
  a reset and 1,500 cycles at one item per cycle,
- in phi, duels of a candidate against the one entered a cycle ahead of
  it, in either phase, sharing one or both segments, alone and beside an
  older sharer.

The phi vectors are 16,238 cycles with 1,378 non-empty slots. Only the generated
muons release ids, so the stale bits of the filter are exercised there and
in the directed benches below. The pipeline sections assert that the refit
gives no candidate in a phase 1 cycle, as does the whole-image model.

Two more benches run in the same script. ``tb_scheduler_deadline`` drives
the scheduler alone with an item of random stamp in every cycle, announced
on ``next_address``, and compares ``count_late_drops`` with the late items
counted in the bench for 20,000 cycles in Icarus, because the back ends'
own deadlines hide the scheduler's. ``tb_late_kill_early`` drives the table
with five queries on a pool of four slots and four generations per stream,
with quiet stretches that let records reach 48 BX, and compares every
early answer, tree and direct, with the same-cycle answer of the next
cycle, for 12,000 cycles in Icarus and 100,000 in Verilator. It requires at
least 20 answers that a record written in the cycle before turned on and
20 that a record aged out or overwritten in the cycle before turned off.

At c8513bd ``bash tb/unit/run.sh chamber_back filter_port chamber_late
crowded_kill scheduler_kill`` passed, with only the listed misses of
``filter_port``:

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
   * - ``chamber_back``, phi
     - 48,812 checks in Icarus and in Verilator
   * - ``chamber_back``, theta
     - 38,586 checks in Icarus and in Verilator
   * - scheduler deadline, late-kill early
     - 19,993 checks, 23,988 (Icarus) and 199,988 (Verilator)
   * - ``filter_port``
     - 679 cases, 12 listed misses
   * - ``chamber_late``
     - 186 checks
   * - ``crowded_kill``
     - 62 cases
   * - ``scheduler_kill``
     - 139 theta and 82 phi cases

Planted one at a time in copies of the RTL of c8513bd, each of these
faults failed the benches named:

- the late kills of the cycle left out of ``beaten`` (``chamber_back``
  phi, ``filter_port`` sets ``SHARERS`` and ``CHAINS``),
- no slot frozen when the slot of its better sharer is written again
  (``chamber_back`` phi in both simulators, while the directed benches
  passed),
- the phi input ranked by key alone (``chamber_back`` phi,
  ``filter_port`` set ``CHAINS``),
- the late-kill answer of a held item in bank 1 taken from this cycle's
  ``slot_named`` instead of the next cycle's (``filter_port`` set
  ``CHAINS`` alone),
- the stale bit of the SL1 id ignored in the history (``chamber_back``
  phi, ``scheduler_kill`` phi on the kill of the next generation).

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
generation (whose id the ghost filter releases in the cycle before) or
on the other stream, and a kill in the last cycle before the handoff,
which the handoff does not see. Then A is sent and the kill is counted in
``late_kill_misses``. With both items killed the bench checks only that
``slot_drops`` and ``late_cancels`` add up to two.

``tb/unit/chamber_late`` drives the phi back end with a candidate B that
shares one segment with a better candidate A. A late kill of A's other
segment, before B's entry, during B's duel or after it up to B's age of
27 BX, must leave B in its own slot exactly as B leaves alone, and A's slot
empty.

Two more directed benches give every case its expected slots in the same
way:

- ``tb/unit/crowded_kill`` (theta, group 2) holds A and B of stamp s in one
  entry and brings a worse third item C to the input. When the late-kill
  table names both held items at C's input, or names one and the other is
  killed before the handoff reading, C must leave in BX s + 32. C's
  release is swept from cycle 39 to 49 of the case, on both streams.
- ``tb/unit/filter_port`` (phi, group 1) runs six sets, one Icarus run
  each. Every case checks the slots of its stamps. The ``STAMP``,
  ``SHARERS`` and ``CHAINS`` sets also check ``sent``, ``empty_slots`` and
  ``filter_cancels`` at the end of a case wherever the rule fixes them. A
  late-killed item can be cancelled by its late kill or as a loser, and a
  dead runner-up can be cancelled or dropped with the same slot, so there
  ``filter_cancels`` is given a range or left unchecked.

.. list-table:: ``filter_port`` sets
   :header-rows: 1

   * - Set
     - Cases
     - Contents
   * - ``FAST``
     - 54
     - a loser L beaten late by a killer K (stamp s + 1 or s + 2) whose
       other segment is late-killed in K's entry cycle or the next, so L
       must leave in BX s + 32, also beside a loser of the same stamp whose
       killer lives
   * - ``SHARED``
     - 50
     - two or three losers of stamp s with newer or older killers, so the
       slot of BX s + 32 is empty and the better killer leaves in its own
       slot
   * - ``DENSE``
     - 12
     - candidates in phase 1 cycles, including 4 with a killer accepted in
       phase 1 of BX s + 28, after the last entry that the handoff reading
       sees (listed misses)
   * - ``STAMP``
     - 73
     - three or four losers of stamp s, one candidate per BX in every order
       that the entry times allow, beaten by killers of stamp s - 1 or
       s + 1, with one killer late-killed before the reading in some cases
   * - ``SHARERS``
     - 178
     - L beaten by K1 (stamp s - 1) on one segment and K2 (stamp s + 1) on
       the other, in five orders, or by K1 and K3 on one segment that duel
       each other, with every subset late-killed, and the late kill of a
       single killer swept across L's reading and the killer's own, for
       killers of stamp s - 1, s + 1 and s + 2
   * - ``CHAINS``
     - 312
     - two or three better sharers of one segment with every subset
       late-killed, a better sharer that lost its own duel, a live
       candidate beside two losers of its stamp, a worse sharer of a
       reprieved loser, and chains of three through newer losers or an
       older sharer with the kill raised at four points or not at all

In ``CHAINS`` each candidate gets its fate from the one-at-a-time rule of
the chamber filter section, and each stamp's slot expects its best live
candidate. Eight ``CHAINS`` cases are listed misses. In them the live
candidate C enters first, the two losers of its stamp reach the scheduler before their
newer killers enter, and they drop C as a third item (chamber filter
section, Limits). The four ``DENSE`` misses are the case of a candidate
accepted after phase 0 of BX s + 28 in the same Limits. The run script
fails when a listed case passes or another case fails.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out-of-context figures come from
``scripts/ooc.sh TOP OUT 107 FILES`` (``yosys synth_ecp5 -nowidelut``,
then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 107 --placer static``, ``OOC_SEED`` 1 to 3). LUT4 is nextpnr's count
of ``TRELLIS_COMB`` cells, which includes carry and distributed RAM cells.
The wrappers are run with their six source files each::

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

The targets are 3,000 LUT4 for the phi back end and 2,500 for the theta
back end, and 107 MHz on seed 1 and on one of seeds 2 and 3. For the phi
back end see the budget section. The theta back end was last run at
4c1aeab, where it took 3,632 LUT4 and 1,506 FF and reached 114.81 MHz on
seed 1 (seeds 2 and 3 were not run). Its sources have changed since only
in the scheduler's phi branches, which ``FILTER`` 0 leaves out, and in the
wrapper's tie-offs, and it has not been run again. The theta LUT target is
not met. The phi back end takes 2 EBR and the theta back end 6, both 2
MULT18X18D.

Reaching the LUT targets as built would need changes of the model, such as
a record memory that may end anywhere between 46 and 54 BX, which would let
the table keep three BX bits per record instead of six.

Registered input answer
^^^^^^^^^^^^^^^^^^^^^^^

In the fourth theta place and route (run record "Theta image, fourth
place and route") the worst ``core_clk`` path, 14.84 ns against 12.5 ns,
ran inside the back end of group 3 from ``out_query`` through the input
lookup of the late-kill table and the scheduler's ``take`` to the write
enable of the id RAM. The placer had spread the back end over most of the
die's height, and the path had 12.56 ns of routing in three long hops.
Shaving LUT levels could not remove the hops, so the path was cut with a
register. The input query is asked one cycle ahead and answered from a
register of the table, and ``take`` starts from it, the item register and
the registered holder. Every other port kept its cycle, so the output slots
did not move. In phi the filter's ``input_named_q`` now plays that part.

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

The early query of fce6267 selected the change of the queried record alone.
The table now forms the next records once for all early queries (see the
late-kill table above). At fce6267 the model comparison did not fail when
that change was left out, because its streams seldom change a record in
the cycle before an item that names it. ``tb_late_kill_early`` was written
for this, and the table without the change failed it in Verilator.

Disagreements with the specification text
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL follows the model where the text is silent or differs:

- The output section clears a late-kill record's set bit when its age
  reaches 48. The RTL clears it one cycle earlier, at the end of the phase
  1 cycle of age 47, which gives the same answers while ``core_bx`` counts
  normally.
- The model counts a handed-off slot word of zero as an empty slot as well
  as a sent one. A primitive always has a quality of 1 or more, so this
  does not occur, but the RTL counts it in the same way.
- The port lists of the chamber filter and output sections name the items,
  the filter's slot vectors and the slot. The RTL adds the filter's entry
  query (``entry_ids``, ``entry_killed``), the scheduler's
  ``next_address``, ``later_address`` and late-kill queries, the
  coordinates' ``next_address``, ``later_address`` and ``next_query``, and
  a 16-bit ``count_*`` output per counter.
- The chamber filter section lists no ``entered`` counter. The RTL and the
  model count the accepted candidates in it (phi counter 3).
