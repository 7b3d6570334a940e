SL front RTL
------------

The SL front of one SL pipeline is ``sl_front``. It chains the grouping
(``sl_grouping``), the laterality lookup and fit admission
(``sl_laterality``) and the SL fit (``sl_fit``), and reads the laterality
and chi-square tables through ports. ``sl_front_pair`` holds the two
fronts of a link group, their shared laterality table ``lat_table_pair``
and their shared chi-square table, SL ``2g`` on port A and SL ``2g + 1``
on port B of each. The segment stream of every front is identical, cycle
by cycle, to what ``SlFront.clock`` of the model returns.

Ports
~~~~~

.. list-table:: ``sl_front``
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - ``core_clk``
   * - ``rst``
     - 1
     - in
     - synchronous reset, active high
   * - ``phase``
     - 1
     - in
     - core cycle phase, 0 in the first cycle of a BX
   * - ``core_bx``
     - 12
     - in
     - core BX count, bits 4 to 0 are used
   * - ``hit_valid``
     - 1
     - in
     - a hit word is offered
   * - ``hit``
     - 24
     - in
     - hit word (layer, cell, time)
   * - ``hit_tag``
     - 6
     - in
     - tag of the hit, arrival BX modulo 64
   * - ``segment_valid``
     - 1
     - out
     - a segment is shown, registered
   * - ``segment``
     - 96
     - out
     - SL segment with ``id`` 0, registered, meaningful with ``segment_valid``
   * - ``lat_addr``
     - 11
     - out
     - laterality table address, combinational
   * - ``lat_word``
     - 16
     - in
     - table word of the address of the previous cycle
   * - ``chi2_addr``
     - 10
     - out
     - chi-square table address ``{class, |e|}``, combinational
   * - ``chi2_word``
     - 11
     - in
     - table word ``{reject, chi2}`` of the address of the previous cycle
   * - ``count_*``
     - 32 each
     - out
     - the ten counters of the grouping and fit chapters, registered

``sl_front_pair`` has the same ports with ``hit_valid``, ``hit``,
``hit_tag``, ``segment_valid``, ``segment`` and every counter packed by SL
(SL ``s`` of the pair on bit ``s``, on ``[24s+23:24s]`` and so on) and no
table port. The parameters are ``COUNT_BITS`` (32), ``LAT_TABLE`` and
``FIT_TABLE``, the ``$readmemh`` paths of the two generated tables relative
to the repository root.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

A hit is taken in cycle ``E`` when ``hit_valid`` is high, ``phase`` is 0,
its cell is not 127 and ``rst`` is low. Hits offered in phase 1 are
ignored, as the model ignores them. The unit takes ``hit_tag`` as the tag,
which must equal ``(core_bx - 3) mod 64`` of cycle ``E`` to match the
model, which derives the tag from the core BX. The tag of every other
member of a group is formed as the new hit's tag minus the member's age, so
it follows the same rule. The snapshot place is chosen by ``core_bx`` of
cycle ``E`` modulo 4, and the store slot by ``hit_tag`` modulo 32.

The segments of a hit entering in cycle ``E`` leave between ``E + 14`` and
``E + 21``, one per cycle at most, in exactly the cycles the model gives.
With ``rst`` high nothing is taken, and ``segment_valid`` and every counter
are cleared at the first rising edge. The cycle after ``rst`` falls must be
a phase 0 cycle, which is cycle 0 of the model.

The count of formed groups is built in 10 bits, because a store position
matches one list at most, so the three match counts sum to 24 at most and a
snapshot forms at most 704 groups. The counters are kept in the cycle an
event becomes known, so a counter
output can show an event up to seven cycles after the model counts it
(``groups_formed`` five cycles after the entry, ``fits_rejected`` seven
cycles after the fit starts). Once the unit is idle they equal the model's
counters.

Internal pipeline
~~~~~~~~~~~~~~~~~

The internal buses follow the model's cycles. The group bus shows the
model's group in the same cycle, and the fit takes a candidate in the cycle
the model starts it.

.. list-table:: Cycles of a hit entering in ``E`` and of a step in ``s``
   :header-rows: 1

   * - Cycle
     - RTL
   * - ``E``
     - snapshot compare against the 24 ages, match vectors registered
   * - ``E + 1``
     - first entry of each list found, list sizes, the snapshot's first
       group and its two group flags
   * - ``E + 2``
     - tags of the first entries formed and written, second entry found
   * - ``E + 3``
     - tags of the second entries formed and written
   * - ``s`` (``E + 2`` to ``E + 7``)
     - step, store read, group registered
   * - ``s + 1``
     - group on the grouping output, drift, steps, half-cell differences,
       time order, earliest and latest drift registered
   * - ``s + 2``
     - ``tau``, coarse codes and pair check, table address
   * - ``s + 3``
     - table word registered, queue entry written
   * - ``s + 4``
     - admission, list entry written, queue read and fit ROM addresses
   * - ``F = s + 5``
     - candidate from the queue and fit ROM row, ``y'`` formed
   * - ``F + 1`` to ``F + 6``
     - six fit stages: products and residual sums, pair sums and second
       differences, sums and residual, scaling and chi-square address,
       results before rounding and table word, rounding with the final adds
       and the drift check
   * - ``F + 7``
     - segment out

The grouping keeps two stores. A 24-deep shift register (valid, layer,
cell and time plus 512) shifts at every phase 0 edge and holds ages 1 to
24 for the compare. Four LUT RAMs of 32 slots, one per layer, are written at
slot ``hit_tag mod 32`` with bits 2 to 0 of the cell and bits 11 to 0 of
the time, and each is read at the slot of the group's hit in its layer, so
the hits are never copied. Every member lies within 512 counts and three
half cells of the new hit, so these bits give its differences to the other
members exactly. The whole cell and time of the new hit are kept per
snapshot place in a LUT RAM of four words and sent with the group.

Each age of the compare is one subtraction of 24 bits,
``{time + 512, valid, h_slot}`` minus ``{time_new, h_new + 253}``. Its low
9 bits give ``f = h_slot - h_new + 3`` and its upper 15 bits the time
difference plus 512, and the time rule holds when that is at most 1024. A
half cell has the parity of its layer, so a half-cell difference of up to 2
always fits the span and one of 3 fits only between layers 0 and 3. The
cell rule is therefore ``f`` from 1 to 5, or 0 and 6 when the two layers
are 0 and 3. The low field borrows only when ``f`` is negative, so the time
field is exact whenever the cell rule can hold, and no guard is needed
between the two fields. An empty position holds cell 64 with its valid bit
clear, which puts the low field between 134 and 388 for every new hit, so
the decode has no valid input. The entry position is cleared through its
FF reset when no hit enters, and the whole store is reset, so no unknown
value reaches the compare in simulation. Three ages share one carry chain,
with a guard bit pair (valid, not valid) between two ages that stops the
borrow at every valid position. The pair must not be constant, because
Yosys then cuts the chain there and nextpnr adds a feed-in to every piece.

The decode of an age (cell rule, time rule and the split into the three
lists) is built from 12 ``LUT4`` cells under ``SYNTHESIS``, with the same
logic written plainly for simulation. The mapper builds about 15 LUTs from
the plain logic, because it keeps the decode three LUTs deep. List ``k``
holds layer ``k``, or ``k + 1`` when the new hit's layer is ``k`` or lower,
so each list LUT reads the match, the stored layer and one shared flag.

The match vectors are registered per list at the entry. The first entry of
a list is its lowest set bit, found in ``E + 1``, and the vector loses that
bit at the phase 1 edge, so the same logic finds the second entry in
``E + 2``. The search ends in a register, and the entries are turned into
hit tags (the new hit's tag minus the age) a cycle later, the first in
``E + 2`` and the second in ``E + 3``. The ages are placed by layer ahead of
the four tag adders, the new hit's own layer with age 0. One LUT RAM of
eight words per layer holds the first and the second entry of each place.
A step of the new place in ``E + 2``, or in ``E + 3`` for a second entry,
takes the tag from the adders instead of the LUT RAM.

Each snapshot place holds its list sizes (one flag for a first and one for
a second entry, per list) and the new hit's layer in a LUT RAM of four
words, written at the load. Its next group by layer is kept in two more
LUT RAMs of four words, one written at the load and one at each step,
because a load and a step of another place can fall in one cycle, and a
flag per place tells which of the two is newer. Registers hold the groups
it has sent and two flags, one set while a group is left and one set when
the next group is the last. The place that steps turns its next
group back into lists by the new hit's layer, steps it as an odometer
(4-hit groups with list 2 fastest, then the pairs (0, 1), (0, 2) and
(1, 2)) and writes it back by layer, so neither a group sequence nor a
count of groups is stored. A group is the last when no list can step and
no later pair has entries in both of its lists. The place is loaded in
``E + 1`` with the first flag set when the snapshot has a group and the
second when it has exactly one. The place that steps in a cycle is chosen
in the cycle before, oldest first, from registered flags and the snapshot
sizes of the previous cycle, and the choice is registered one-hot and
encoded. A step therefore only reads registers and LUT RAM: the chosen
place selects its entries, the entries address the store, and the store
words are registered as the group.

The group carries the cell and time bits read for an absent layer, which
nothing uses, and a zero tag there. In its first cycle the laterality unit
forms the drift ``d`` and the half-cell step of each member relative to the
new hit, the 4-bit half-cell differences of the six pairs, and the time
order of the four hits from six 11-bit compares of their time bits. Two
members lie within 1024 counts, and the one pair that 11 bits order wrongly,
1024 apart, fails the time window, which rejects the group whatever limits
the order gives. An absent layer subtracts the reference from itself inside the carry cells
(``(mask ? x : x_ref) - x_ref``), so its ``d`` and step are 0 without a mask
behind the chain. A hit goes before another when its time is lower, or
equal with the lower layer, so exactly one present hit is first and one is
last. Their drifts are chosen by a 2-bit layer index, two LUTs per bit, and
registered as the earliest and latest ``d``. Bit 10 of either equals bit 9,
so ten bits are chosen. The new hit is present with ``d = 0``, so an absent
layer never sets a limit.

In the second cycle each layer forms ``tau = d - min(d)``. The coarse code
compares ``tau`` with 171 and 341, and the time window of the pair check
holds when no ``tau`` exceeds 512, which is the same as every pair lying
within 512 counts. These compares with constants and the half-cell check
of each pair are written as logic rather than carry chains. The table word
is registered before admission, because the EBR's clock-to-output (4.3 ns)
leaves too little of the cycle for the admission and the queue write.

Admission keeps the number of hypotheses waiting for a slot. A group's
hypothesis of rank ``r`` takes slot ``pending + r`` and is dropped when
that exceeds the slack of its hit (``10`` minus the cycles from entry to
the step), so the kept ones are a prefix of the list. Every admitted group
is written to a 16-entry queue, also when its first hypothesis starts at
once. The candidate is therefore always read from the queue and has no
register or bypass multiplexer of its own. The queue never holds more than
10 groups because no slot lies more than 10 cycles ahead. The next pending
count is chosen by the table word among sums formed from registers.

The queue keeps one slot per group in two memories:

- the entry (``ref``, drift and step of each layer, tags, time and cell of
  the new hit, and the earliest and latest ``d`` in 10 bits each, 124 bits)
  in four DP16KD in 512 x 36 mode, read with a registered address
- the list (mask, table word and last kept rank) in LUT RAM, read at the
  head

Because the block RAM is read with a registered address, a group's entry
is written in its table cycle, one cycle before its admission. It goes to
the slot after the group being admitted in that cycle and is written over
by the next group if it is not admitted itself. The candidate's read and
this write never meet on one slot, because the write lands behind every
waiting group. The list gives the mask of the next candidate, so the fit
ROM is still read with the address of the next candidate and its row is
there in the candidate's first cycle.

The fit does not form ``y``. In its place it takes

``y'_k = 512 (h_k - h_ref) + (d_k if bit k of lat is set, else NOT d_k)``

which is ``y_k`` for a hit right of its wire and ``y_k - 1`` on the left,
so the sign needs no adder. Over the present layers the numerators satisfy
``sum c_t L = 168``, ``sum c_t = 0``, ``sum c_p L = 0`` and ``sum c_m =
sum c_m L = 0``, so the sums over ``y'`` are ``S_t + 84`` and ``S_m``. The
position multipliers take ``2 y' + 1`` (a constant low bit) and give
``2 S_p``. The 12 products come from 12 ``MULT18X18D`` (9, 8 and 10 by 13
or 14 bits), which hold the stage 1 operands and the stage 2 products in
their own registers.

Every stage adds two operands at most. Yosys turns a longer sum into a LUT
compressor tree in front of one chain, which costs about three LUTs per
bit against two for two chains. nextpnr adds a feed-in CCU2C (two logic
cells) to every chain. Most sums of the laterality unit and the fit are
therefore built from carry cells directly (``sl_carry_chain``), which
Yosys cannot merge into a tree. Each bit computes ``a + (c ^ d)`` or
``~a + (b ? c : d)``, so an inversion or a choice of operand costs no LUT.
The sums of one stage share a chain. A guard bit between two fields has a
zero function and passes a carry of 0, 1 or a signal into the next field,
which costs one half cell against the two cells of a feed-in.

With ``U = 3 (S_t + 84)``, the model's ``(12483 S_t + 2^20) >> 21`` equals
``(U + ((65 U + 4) >> 12)) >> 9`` for every ``S_t``, and
``(65 U + 4) >> 12`` is formed as ``(U + (U >> 6) + c) >> 6``, where ``c``
is the carry of ``U[5:0] + 4`` and enters the sum as the low bit of both
operands. The position takes ``U = 6 S_p`` the same way without the 4, and
its rounding bit (bit 8 of the sum) fills the free low bit of the wire
position ``x_ref``. The slope ``(129036 S_m + 2^23) >> 24`` is formed as
``(63 S_m + (3 S_m >> 9) + 2^12) >> 13``, with the rounding bit added ahead
of the saturation. Each identity holds over the whole range of its sum.
Without the term 4, ``t0`` would differ only for ``S_t`` of -786495,
-262165 and 524246, which the drift check rejects in any case. The drift
check of the last stage requires ``t0_rel - max(d)`` of -544 or more and
``t0_rel - min(d)`` of 32 or less.

An accepted ``t0_rel`` lies in -544 to 32, and ``|S_t + 84|`` of ``2^17``
or more gives ``|t0_rel|`` of 780 or more. The time path therefore keeps
bits 17 to 0 of the sum and a flag that the sum lies below ``2^17`` in
size, which the drift check requires. ``U`` then takes 20 bits and
``t0_rel`` 11. The limits are moved in stage 3 to ``min(d) + 33`` and
``max(d) - 544``, so the drift check reads the signs of two 12-bit
differences from ``t0_rel``. The slope sum ``>> 12`` is formed as
``(S_m + (r >> 6)) >> 6`` with ``r = (3 S_m >> 9) - S_m``, in 22 bits
instead of 28. The rounded slope ``x + r`` (``x`` the sum ``>> 13``, ``r``
its bit 12) is saturated from bits 15 to 13 of ``x`` and the carry of the
low 12 bits, so only those 12 bits are added.

The chi-square residual is formed from the second differences
``P = (y'_0 + y'_2) - 2 y'_1`` and ``Q = (y'_1 + y'_3) - 2 y'_2`` as
``e = X + Y``, with ``X`` of 0, ``P`` or ``2 P`` and ``Y`` of 0, ``Q``,
``-Q`` or ``2 Q``, fixed by ``lat``. ``X`` and ``Y`` (0, ``Q`` or ``2 Q``)
are chosen behind the chain of ``P`` and ``Q``, and the carry cells of the
residual add invert ``Y`` for ``-Q``. The residual combination is orthogonal
to ``L`` and to 1, so it has the same value over ``y'`` as over ``y``.
Classes 2 and 3 give ``e / 2`` (for example ``A + B = 2 P``).

.. list-table:: Residual by class
   :header-rows: 1

   * - Class (``d``)
     - ``e`` of the chi-square chapter
     - Formed
   * - 0 (4)
     - ``A``
     - ``P + Q``
   * - 1 (20)
     - ``B``
     - ``P - Q``
   * - 2 (24)
     - ``A + B`` or ``A - B``
     - ``P`` or ``Q``, halved
   * - 3 (56)
     - ``3 A + B`` or ``3 A - B``
     - ``2 P + Q`` or ``P + 2 Q``, halved

``|e|`` is cut to 255, because every class rejects a 4-hit fit from
``|e| = 143`` on. Class and ``|e|`` address a 1024 x 11 table of
``{reject, chi2}`` in one DP16KD shared by the pair. The table is computed
at elaboration from the gains of the chi-square chapter, doubled for
classes 2 and 3, and its address is registered at the end of ``F + 4``.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out-of-context run, Yosys ``synth_ecp5 -nowidelut`` and nextpnr-ecp5
(``--85k --package CABGA756 --speed 8 --out-of-context --placer static
--freq 107``), seeds set with ``OOC_SEED``::

    OOC_SEED=1 scripts/ooc.sh sl_front_pair build/slfront3/ooc 107 rtl/core/sl_grouping.v \
        rtl/core/sl_laterality.v rtl/core/sl_fit.v rtl/core/sl_front.v \
        rtl/core/lat_table_pair.v rtl/core/sl_front_pair.v

.. list-table::
   :header-rows: 1

   * - Design, top
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax (MHz)
   * - four path finders, ``sl_front_pair``, seed 1
     - 23,526
     - 9,116
     - 8
     - 24
     - 108.96
   * - four path finders, ``sl_front_pair``, seed 2
     - 23,526
     - 9,116
     - 8
     - 24
     - 104.13
   * - match lists, ``sl_front_pair``, seed 1
     - 13,337
     - 7,012
     - 8
     - 24
     - 109.85
   * - match lists, ``sl_front_pair``, seed 2
     - 13,337
     - 7,012
     - 8
     - 24
     - 112.49
   * - shared group lookup, narrow store and scaling, seed 1
     - 12,543
     - 7,262
     - 8
     - 24
     - 114.47
   * - shared group lookup, narrow store and scaling, seed 2
     - 12,543
     - 7,262
     - 8
     - 24
     - 108.70
   * - laterality and fit reduced, queue entry in block RAM, seed 1
     - 10,108
     - 6,784
     - 15
     - 24
     - 108.98
   * - laterality and fit reduced, queue entry in block RAM, seed 2
     - 10,108
     - 6,784
     - 15
     - 24
     - 113.51
   * - present design (grouping of the area round), seed 1
     - 8,519
     - 6,442
     - 15
     - 24
     - 110.41
   * - present design (grouping of the area round), seed 2
     - 8,519
     - 6,442
     - 15
     - 24
     - 112.89

The LUT count is ``TRELLIS_COMB`` as nextpnr reports it, carry cells and
distributed RAM included (synthesis gives 3,605 LUT4, 1,806 CCU2C and 114
DPR16X4 for the present pair). The EBRs are two for the shared laterality
table, one for the shared chi-square table and, per SL, three for the fit
ROM and three for the queue entry. The 24 multipliers are exactly the 12
products per SL. At about 4,260 per SL the LUT figure is still above the
estimate for these units (2,600 per SL). The worst path of the present
design on seed 1 lies in the grouping, from the match vectors through the
list sizes to the load of a snapshot place (9.06 ns).

Multiplier registers
^^^^^^^^^^^^^^^^^^^^

Yosys maps a product to ``MULT18X18D`` without its registers, so the
coefficients and hit positions of stage 1 and the products of stage 2 took
352 fabric FFs per SL. The fit now instantiates the block under
``SYNTHESIS`` in ``sl_fit_product``, with the input A, input B and output
registers on ``CLK0``, ``CE0`` held high and ``RST0`` held low, and signed
operands. Simulation runs the other branch, three plain registers around
the product. The hit positions are kept in the fabric too, because the
residual sums read them. The unit testbench ``dsp_check`` proves the two
branches equal for every width set in the file, by temporal induction from
a free state after the two cycles that fill the registers.

Out-of-context figures from ``scripts/ooc.sh`` at 107 MHz, with the carry
map:

.. list-table::
   :header-rows: 1

   * - ``sl_front_pair``
     - LUT
     - FF
     - MULT18X18D
     - Fmax (MHz)
   * - registers in the fabric, seed 1
     - 7,974
     - 6,442
     - 24
     - 108.25
   * - registers in the blocks, seed 1
     - 7,982
     - 5,748
     - 24
     - 104.29
   * - registers in the blocks, seed 2
     - 7,982
     - 5,748
     - 24
     - 112.50

The pair saves 694 FFs (two SLs), so the eight SLs of an image save about
2,800. The worst path at seed 1 lies in the grouping, as before, from the
match vectors to a snapshot place. nextpnr times a registered block as
registers: its A and B inputs take the setup and its P outputs the clock to
output of the block's timing class, and the path inside the block is not
timed.

Synthesized alone, the grouping took about 3,000 (2,533 after the area
round below). The largest parts are the 24 compares
of the snapshot (a 15-bit time and a 9-bit half-cell difference each,
about 900), the ten 32-bit counters (about 320) and the count of formed
groups (about 150). The counters and the formed count are removed in the
image, where the counter ports are left open.

Synthesized alone with its counters, the laterality unit takes 791 LUTs
(181.85 MHz) and the fit 982 (152.95 MHz). In the pair with the grouping
of the second round (3,354 LUTs alone), the two take about 1,700 LUTs per
SL, against 2,920 before and the estimate of 1,200.

Run record
~~~~~~~~~~

The first design held four path finders, each moving three 24-bit vectors
per list, and took 23,526 LUTs for the pair with 104.13 MHz on seed 2. We
replaced them with one path finder. Only the oldest snapshot with groups
left ever steps, so one finder gives the same groups as four, and a
snapshot needs only its list sizes, a step count and its next group. The
lists were cut to two entries, kept as store slots, and the hits are read
from the store by slot. The model was changed with the RTL (first step in
``E + 2``, two entries per list) and every step below was checked against
it in a cycle co-simulation of nine cases (physics mixes, dense stress
runs and resets), with the group and candidate buses compared as well.

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - Fmax seed 1 (MHz)
   * - four path finders
     - 23,526
     - 108.96
   * - one path finder, two-entry lists, store read by slot
     - 14,416
     - 57.0
   * - group order and list count from constant tables, constant compares
       of the pair check as logic, chi-square residual as ``p A + q B``
     - 13,377
     - 96.2
   * - table word registered before admission
     - 13,337
     - 109.85

The 57 MHz run was limited by the count of a snapshot's groups, which
Yosys built from the adders of the enumeration function (snapshot compare
to list sizes to count, 17.6 ns). The table lookup removed it. The 96 MHz
run was limited by the table word, used straight from the EBR: the
clock-to-output of the DP16KD is 4.26 ns, and the admission logic and the
LUT RAM write enable of the queue did not fit behind it::

    clk-to-q  4.26  4.26  lat_table.table_rom.0.0.DOB1
    ...
    setup     0.27 10.40  sl[1].front.laterality.queue.0.3$DPRAM_COMB3.WRE

Registering the word costs one cycle of the fit schedule. The model takes
it as admission three cycles after the group, and the muon efficiency at
``E + 21`` is 99.4% (mix A) and 98.3% (mix B), 0.16% and 0.17% below the
first design. The worst path of the last run on seed 1 starts at the
cleared match vectors of the second list stage and ends at the list LUT
RAM (11 logic levels).

The second round left the model untouched, so every change is checked
bit for bit by the unit testbench. Out of context, with the pack-only
count of nextpnr per unit:

.. list-table::
   :header-rows: 1

   * - Change, per SL
     - LUT
   * - grouping, laterality and fit of the match-list design
     - 3,590, 1,176, 1,935
   * - one table lookup for the stepping place instead of one per place
     - grouping -462
   * - formed count in 10 bits
     - grouping -60
   * - store copies with the low cell and time bits, whole new hit per place
     - grouping -51, laterality -74
   * - ``3 A`` formed from ``A`` in the sum stage, ``3 y`` for layers 1 and 2 only
     - fit -76
   * - post-scaling without the full-width fractions
     - fit -35

The single lookup put the table behind the place choice (10.45 ns on
seed 1, 95.66 MHz), so the place now keeps its whole group sequence and
shifts it. Looking the sequence up at the load (12,046 LUTs) put the table
behind the list sizes (99.26 and 96.38 MHz)::

    clk-to-q  0.40  0.40  Source sl[1].front.grouping.snap1_TRELLIS_FF_Q_23.Q
    ...
    setup     0.00 10.07  Sink sl[1].front.grouping.snapshot_later[1]_TRELLIS_FF_Q_40.M

Groups 1 to 6 are therefore looked up a cycle later from registered sizes. The pair then takes 12,543 LUTs at 114.47 MHz (seed 1) and 108.70 MHz
(seed 2), 6% below the match-list design.

A sharper half-cell compare (half cell plus 3 stored, one range check)
saved 3 LUTs and was dropped. The counters and the formed count are not
narrowed further at the ports, because ``dttp_core`` connects 32-bit
counter buses. The formed count with its drop bookkeeping takes about 400
LUTs per SL (measured by removing it) and the ten counters about 320. The
image trims both because the counter ports are left open.

The target of 5,000 LUTs per SL is still not met. What is left per SL is
about 3,000 in the grouping (the 24 compares about 860, the four store
copies and their read multiplexers about 370, the list extraction and the
formed count), 1,100 in the laterality unit (the queue LUT RAM alone about
230) and 1,800 in the fit (three four-operand sums, the scaling and the
chi-square square).

Area round, grouping
~~~~~~~~~~~~~~~~~~~~

The grouping alone took 3,354 LUTs and 1,358 FFs against the estimate of
1,400 per SL. The model was left as it was, so every change below is bit
for bit at the ports, checked by the unit testbench. Out of context with
``scripts/ooc.sh sl_grouping``:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - Fmax seed 1 (MHz)
   * - match-list design
     - 3,354
     - 1,358
     - 117.48
   * - one subtraction per age on shared carry chains, cell rule from the
       parity, tags instead of slots, store copies without the tag, one
       search for both entries, odometer instead of the stored group
       sequence, six ages per chain
     - 2,497
     - 1,140
     - 93.14
   * - three ages per chain
     - 2,528
     - 1,140
     - 104.98
   * - ages placed by layer ahead of the tag adders
     - 2,524
     - 1,140
     - 112.45
   * - search registered, tags formed a cycle later with a bypass to the
       step, one list LUT RAM per layer
     - 2,501
     - 1,165
     - 107.37
   * - groups left as a thermometer code, the first two counts loaded in
       ``E + 1`` and the rest in ``E + 2``, list sizes from kept nibble flags
     - 2,533
     - 1,187
     - 112.71

Seed 2 of the last row gives 110.83 MHz. Without the counters and the
formed count the grouping takes 1,998 LUTs and 956 FFs (2,793 and 1,128
before), which is closer to what the image keeps.

Six ages per chain saved 30 LUTs of chain ends but put the carry of 78
cells (4.8 ns) on the worst path. With three ages per chain the list search
of ``E + 1`` became the limit: lowest set bit, layer placement, tag adder
and LUT RAM write in one cycle. It met 107 MHz for the grouping alone, but
not in the SL front pair, where it ran at 97.91 MHz::

    clk-to-q  0.40  0.40  Source sl[0].front.grouping.snap0_TRELLIS_FF_Q_4.Q
    ...
    setup     0.00 10.21  Sink sl[0].front.grouping.list_first.0.2$DPRAM_COMB3.WD

The search now ends in a register, and a step that needs a tag before it is
in the LUT RAM takes it from the adders. The next limit was the load of the
groups left, from the match vectors through the list sizes and the table
(9.91 ns in the pair), which is now split over two cycles. The worst paths
left are the first two counts of that load, from the match vectors through
the list sizes (8.87 ns on seed 1, 10 LUT levels), and the compare, from
the store through a chain of 39 carry cells to the snapshot register (about
8.5 ns).

Tried and dropped:

- one match vector per layer, with the new hit as age 0 in its own layer,
  which removes the layer placement but costs 206 LUTs more
- nibble flags registered with the match vectors, which costs 100 LUTs and
  puts the compare at 10.1 ns
- one shared product unit for the formed count, which needs two more
  pipeline stages and then costs 48 LUTs more
- killing empty positions through a stored cell value instead of the valid
  bit, which is not safe after a reset because the cells of the emptied
  positions stay

The SL front pair with this grouping and the laterality unit and fit of
the previous round takes 10,924 LUTs at 110.45 MHz (seed 1) and 110.22 MHz
(seed 2), where the worst path is the step, from the place choice through
the list and store LUT RAMs to the group register (9.05 ns).

The estimate of 1,400 LUTs per SL is not met. What is left is about 1,060
LUTs in the compare (26 carry bits and about 17 LUTs per age, 24 ages), 540
in the counters and the formed count, 340 in LUT RAM (four store copies,
the lists and the new hits) and their read multiplexers, and about 600 in
the search, the places and the choice. The compare needs all 24 ages in the
entry cycle, because the first group steps in ``E + 2``. Sharing 12
comparators over the two phases of a BX would save about 450 LUTs but
finds the ages 13 to 24 a cycle later, which the model's first step in
``E + 2`` does not allow.

Logic-cell round, grouping
~~~~~~~~~~~~~~~~~~~~~~~~~~

This round counts logic cells (nextpnr ``TRELLIS_COMB``) only. The model
and the ports were left as they were. Every step passed the unit testbench
and was also compared with the area-round grouping at all its ports, cycle
by cycle and counters included, in a random co-simulation outside the
repository (dense hits at the cell and time limits, resets in mid-traffic,
three seeds of 120,000 cycles with about 54,000 groups each). Out of
context with ``scripts/ooc.sh sl_grouping``:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - Fmax seed 1 (MHz)
   * - area round design
     - 2,499
     - 1,187
     - 118.41
   * - low field ``{valid, h_slot} - (h_new + 253)`` without a guard below
       the time field, empty positions at cell 64
     - 2,447
     - 1,187
     - 111.02
   * - two group flags instead of the thermometer code and its table
     - 2,379
     - 1,161
     - 112.52
   * - next group by layer only, decode from 12 ``LUT4`` cells per age
     - 2,357
     - 1,137
     - 120.47
   * - store reset, entry position cleared through its reset
     - 2,342
     - 1,137
     - 115.78
   * - list sizes and layer of the places in LUT RAM, chosen place
       registered encoded
     - 2,325
     - 1,107
     - 123.96
   * - next group of the places in two LUT RAMs
     - 2,304
     - 1,079
     - 125.87

Seed 2 of the last row gives 116.67 MHz. Without its counters (the ports
the image leaves open) the grouping goes from 1,987 to 1,787 logic cells
and from 956 to 848 FFs, which is about 1,600 logic cells less for the
eight SLs of an image. The SL front pair with the laterality unit and fit
of the area round goes from 8,237 logic cells (111.59 MHz) to 7,850
(110.88 MHz on seed 1, 113.56 MHz on seed 2).

The first version of the shorter compare had a constant guard pair (1, 0)
between the ages. Its carry out is constant, so Yosys cut each chain into
its ages. The 44 chains instead of 28 took 2,491 logic cells against
2,447 with the guard (valid, not valid), which is kept.

The two group flags put the last-group test behind the odometer step, and
with the group turned back into lists the pair ran at 107.74 MHz, limited
by that path (9.28 ns, 10 LUT levels)::

    clk-to-q  0.40  0.40 Source sl[0].front.grouping.select_TRELLIS_FF_Q_2.Q
    ...
    setup     0.00  9.28 Source sl[0].front.grouping.snapshot_last_TRELLIS_FF_Q_3.DI

The encoded register of the choice takes one LUT level off it. With the
next group still in registers, the worst path of the pair on seed 1 was
the load of the next group, from the match vectors through the list sizes
(9.33 ns, of which 7.32 ns is routing), which the area-round design had as
well. The last pair run on seed 1 is limited by the fit of the area round
(9.02 ns to the enable of a fit counter).

The ``LUT4`` branch was proved equal to the plain branch for the whole
module with Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, 4,419 equivalence cells), and the proof fails when one
``INIT`` value is changed. That proof is not part of CI, and the unit and
top-level testbenches run the plain branch only. With unknown hit words
offered while ``hit_valid`` is low, the area-round grouping showed an
unknown ``group_valid`` in Icarus and the new one does not, because an
empty entry is cleared.

Tried and dropped:

- ``keep`` on the decode nets, which the mapper works around by
  duplicating logic (17 LUTs per age)
- the decode in two submodules kept through synthesis, where the mapper
  still builds 14 LUTs per age
- the second-entry vectors in their own registers with a second search,
  which removes the load multiplexer of the vectors but costs 29 LUTs more
- the nibble flags of the list sizes without ``keep``, 25 LUTs more

Of the 1,787 logic cells that the image keeps per SL, the compare takes
about 900 (25 carry cells and 12 LUTs per age, 24 ages, and the two shared
adds), the LUT RAM about 310 (52 ``DPR16X4``) with 60 LUTs of store read
multiplexers, the list search with its vector updates about 190 and the
sizes about 30. The rest is the places, the step and the tags. The decode
already takes the fewest LUT4 cells that its 28 inputs allow, and a carry
cell holds one bit, so a deeper cut needs fewer compares in the entry
cycle. Twelve compares shared over the two phases of a BX would save
about 440 logic cells per SL, but they find the ages 13 to 24 a cycle
later, which the model's first step in ``E + 2`` does not allow.

Area round, laterality and fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The laterality unit and the fit were cut with the model left as it was,
so every step is checked bit for bit by the unit testbench. The fit was
also compared with the model's fit function on 200,000 random candidates
(all 38 rows, drifts up to the limits), which reach the chi-square limits
that the unit testbench does not. It is now the SL fit bench
(``tb/unit/sl_fit/run.sh``). A gain changed from 418 to 417 passed the unit testbench and
was caught by the random candidates. Out of context, with the grouping of
the second round in the pair:

.. list-table::
   :header-rows: 1

   * - Change
     - Laterality alone
     - Fit alone
     - Pair
     - Fmax seed 1 (MHz)
   * - second round
     - 1,102
     - 1,807
     - 12,543
     - 117.66
   * - fit over ``y'``, two-operand stages, chi-square from a shared table
     - 1,102
     - 1,072
     - 10,937
     - 111.99
   * - candidate read from the queue, limits from the time order
     - 949
     - 1,072
     - 10,584
     - 108.15
   * - residual from ``P`` and ``Q``, window from ``tau``, ``|e|`` as logic
     - 945
     - 1,037
     - 10,559
     - 114.30
   * - queue entry in block RAM
     - 795
     - 1,037
     - 10,246
     - 108.14
   * - shorter scaling chains
     - 791
     - 1,032
     - 10,156
     - 116.36
   * - residual from layer sums, drift check as differences
     - 791
     - 982
     - 10,108
     - 108.98

The fit lost most in the chi-square (the gain and the square moved into a
table, about 370 LUTs), in the sums (compressor trees replaced by chains)
and in ``y`` (no negation). The laterality unit lost its candidate register
and bypass multiplexer (about 130 LUTs and 130 FFs), the pairwise time
differences and their 30 threshold compares, and the 31 LUT RAMs of the
queue entry, which now take three EBRs (150 LUTs and 124 FFs less per SL).
Kept in LUT RAM, as in the run before, the entry costs those 150 LUTs and
saves the three EBRs per SL.

Every run of this round was limited by the grouping, not by the laterality
unit or the fit, for example the last one on seed 1::

    clk-to-q  0.40  0.40 Source sl[1].front.grouping.snap2_TRELLIS_FF_Q_6.Q
    ...
    setup     0.00  9.18 Source sl[1].front.grouping.list_first.0.2$DPRAM_COMB3.WD

The estimate of 1,200 LUTs per SL for both units is not met. The remaining
cost is mostly carry chains. The 12 products need nine two-operand adds,
and the scaling, residual, checks and counters take about 25 more chains
in the fit and 20 in the laterality unit. What is left per SL is:

- in the fit, the nine chains of the three product sums (about 230 LUTs),
  the scaling (about 250), the chi-square residual and table address
  (about 130), the drift check, the final adds and the slope saturation
  (about 110) and two counters (about 70)
- in the laterality unit, the time order and limit selection (about 240),
  the codes and pair check (about 90), four counters (about 160), the
  admission and the LUT RAMs of the queue (66)

Seed 3 was not run.

Logic-cell round, laterality and fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The laterality unit and the fit were cut for logic cells (nextpnr
``TRELLIS_COMB``) with the model left as it was, so every step is bit for
bit at the ports, checked by the SL fit and SL front testbenches. Out of
context with ``scripts/ooc.sh sl_front_pair`` (two SLs, counters included):

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - Fmax seed 1 (MHz)
   * - area round design
     - 8,237
     - 5,748
     - 111.59
   * - drift and step masked in the carry cells, order and ``tau``
       subtractions on shared chains
     - 8,141
     - 5,748
     - 107.72
   * - ``X`` and ``Y`` chosen in stage 3 and ``-Q`` in the carry cells,
       slope rounded and saturated with a 12-bit add
     - 8,079
     - 5,716
     - 107.54
   * - earliest and latest ``d`` chosen by layer index
     - 8,034
     - 5,714
     - 107.46
   * - time path in 18 bits, drift check in 12 bits
     - 7,986
     - 5,694
     - 103.93
   * - stamp chosen by layer index
     - 7,993
     - 5,694
     - 111.98
   * - slope sum as ``(S_m + (r >> 6)) >> 6``, drift limits in the entry
       block RAM
     - 7,904
     - 5,676
     - 111.82
   * - sums of one stage on shared chains
     - 7,868
     - 5,676
     - 110.56
   * - more shared chains in both units
     - 7,829
     - 5,676
     - 108.99
   * - drift check from two sign bits
     - 7,894
     - 5,692
     - 108.90
   * - order compares in 11 bits, one drift chain, ``e`` and both ``U``
       on one chain
     - 7,863
     - 5,684
     - 108.97

Seed 2 of the last row gives 108.60 MHz, and of the area round design
104.20 MHz. The 103.93 MHz run was limited by the grouping. For eight SLs
the change is about 1,500 logic cells less, and eight EBRs more, because
the drift limits left their five DPR16X4 for a fourth DP16KD per SL.

Most of what is left in the two units is carry chains, and much of their
LUT logic selected or inverted an operand just ahead of a chain or masked
a result behind it. The sums are therefore built from carry cells
directly, as described above, and the sums of one stage share a chain
behind guard bits. ``sl_carry_chain`` has the cell mapping of the refit's
chain. Its two functions were proved equal to the add at every width used,
with Yosys ``sat`` on the ``CCU2C`` simulation model and on the
behavioural branch. That proof is not yet part of CI. The 18-bit time path
and the slope sum were compared with the model's formulas for every sum of
their range, and the moved drift limits for every ``t0_rel``, ``min(d)``
and ``max(d)``.

With the drift check as two 12-bit compares and the limits unmoved, the
pair met 107 MHz on seed 1 only just (108.99 MHz) and missed it after a
small clean-up (101.98 and 98.82 MHz on seeds 1 and 2). The worst path ran
from ``t0_rel`` through the chain, four LUT levels of the compares and a
long route to the enables of the two fit counters::

    clk-to-q  0.40  0.40 Source sl[1].front.fit.s6_t0_rel_TRELLIS_FF_Q_10.Q
    ...
    routing   3.68  9.02 Net sl[1].front.fit.s6_valid_LUT4_C_D[1]

The area round design has the same path on seed 2 (``t0_rel`` to
``segment_valid``, 9.60 ns). The limits are now moved by the constants of
the check in stage 3, at about 25 logic cells per SL, and the check reads
two sign bits. The worst paths of the last run are in the grouping
(seed 1, 9.18 ns) and from ``look_min`` through the shared ``tau`` chain
and the coarse codes to the laterality table address (seed 2, 9.21 ns)::

    clk-to-q  0.40  0.40 Source sl[0].front.laterality.look_min_TRELLIS_FF_Q.Q
    ...
    setup     0.20  9.21 Source lat_table.table_rom.0.1.ADA10

What is left per SL, synthesized alone with nextpnr's feed-in cells added,
is about 640 logic cells in the laterality unit and 840 in the fit, of
which the counters take about 150 and 80:

- the nine sums of the 12 products (about 210) and the three scalings
  (about 200)
- the operands of the products (60 LUTs for the inversion by ``lat`` and
  the top bits of ``y'``), the residual selection (32) and the chi-square
  address (20)
- in the laterality unit, the codes and pair check (about 80), the
  admission and the list (about 100 with its LUT RAM) and the limit
  selection (about 56)

The pair sums could move into the ``ALU54B`` of each multiplier pair (about
150 logic cells per SL). Yosys has no simulation model of that block and
nextpnr places it only next to its multipliers, so it was not tried. Seed 3
was not run.
