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
       group and its first two group counts
   * - ``E + 2``
     - tags of the first entries formed and written, second entry found,
       the remaining group counts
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

Each age of the compare is one subtraction of 26 bits. Its low field gives
``f = h_slot - h_new + 3`` in 9 bits and its upper field the time
difference plus 512 in 15 bits, and the time rule holds when that is at
most 1024. A half cell has the parity of its layer, so a half-cell
difference of up to 2 always fits the span and one of 3 fits only between
layers 0 and 3. The cell rule is therefore ``f`` from 1 to 5, or 0 and 6
when the two layers are 0 and 3. Three ages share one carry chain. A guard
bit pair (valid, not valid) at each field boundary stops the borrow at
every valid position, and the result of an empty position is masked, so
the borrow that passes there does no harm.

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
a second entry, per list), the groups it has sent, the groups it has left
as a thermometer code, and its next group, both by list and by layer. The
next group of the place that steps is formed from its current group and
sizes as an odometer step (4-hit groups with list 2 fastest, then the pairs
(0, 1), (0, 2) and (1, 2)) and written back, so no group sequence is
stored. The place is loaded in ``E + 1`` with the first two bits of the
groups left (one group or more, two or more), which the next choice needs,
and the other bits follow in ``E + 2`` from the registered sizes through a
constant table. The place that steps in a cycle is chosen in the cycle
before, oldest first, from registered flags and the snapshot sizes of the
previous cycle, so a step only reads registers and LUT RAM: the chosen
place selects its entries, the entries address the store, and the store
words are registered as the group.

The group carries the cell and time bits read for an absent layer, which
nothing uses, and a zero tag there. In its first cycle the laterality unit
forms the drift ``d`` and the half-cell step of each member relative to the
new hit, the 4-bit half-cell differences of the six pairs, and the time
order of the four hits from six 12-bit compares of their time bits. A hit
goes before another when its time is lower, or equal with the lower layer,
so exactly one present hit is first and one is last. Their drifts are
chosen by AND-OR and registered as the earliest and latest ``d``. The new
hit is present with ``d = 0``, so an absent layer, whose ``d`` is 0, never
sets a limit.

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

The queue keeps one slot per group in three memories:

- the entry (``ref``, drift and step of each layer, tags, time and cell of
  the new hit, 104 bits) in three DP16KD in 512 x 36 mode, read with a
  registered address
- the drift limits (earliest and latest ``d``, 10 bits each) in LUT RAM,
  read at the registered candidate slot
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
bit against two for two chains. Where two adds follow each other in one
stage, a zero low bit under the first sum keeps them apart. nextpnr adds
about two CCU2C to every chain, so short chains are avoided as well.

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
check of the last stage compares ``t0_rel - max(d)`` with -544 and
``t0_rel - min(d)`` with 32, again as logic.

The chi-square residual is formed from the second differences
``P = (y'_0 + y'_2) - 2 y'_1`` and ``Q = (y'_1 + y'_3) - 2 y'_2`` as
``e = X + Y``, with ``X`` of 0, ``P`` or ``2 P`` and ``Y`` of 0, ``Q``,
``-Q`` or ``2 Q``, fixed by ``lat``. The residual combination is orthogonal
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
