Matcher and refit RTL
---------------------

Each phi chamber has one ``chamber_match_refit``, which holds a
``matcher`` and a ``chamber_refit``. Two chambers share one copy of the
chamber C table in ``chamber_fit_rom``, one chamber on each port, and
``chamber_pair_phi`` wires that pair. Every register runs on the core
clock with a synchronous active-high reset. As in the ghost filter, the
valid outputs are low from the first cycle after reset is sampled, and
nothing is accepted while reset is high. ``phase`` and ``core_bx`` follow
the core's BX phase and count, and only ``core_bx[5:0]`` is used.

In every cycle the registered outputs equal what the model's ``Matcher``
and ``MatcherRefit`` return for that cycle. The counters are the exception
noted below.

The C table is stored as ten 18-bit columns, each three 1K x 18 EBRs deep,
and each EBR is read by both chambers of the pair. A block whose number is
not addressed clears its registered read word through the EBR's
synchronous output reset, so the column word is the OR of the three block
words, one LUT4 per bit instead of a 3:1 multiplexer. The read latency is
one clock. One table takes 30 EBRs, 366 LUT4 and no flip-flops (720 LUT4
with the multiplexer).

Matcher pipeline
~~~~~~~~~~~~~~~~

A segment on ``seg`` in cycle ``a`` goes through three stages.

- Cycle ``a``. The centre-plane position ``mid`` is formed, for an SL3
  segment also the moved compare fields ``t0 + 32``, ``slope + 64`` and
  ``mid + 256``, and the kill ports are tested for the segment. A segment
  that is not named takes the generation of its hold slot at the end of the
  cycle.
- Cycle ``a + 1`` (lookup). The segment is checked against the four entries
  of the other side's window, and an SL3 segment also against the SL1
  lookup segment. The checks of the nine candidates are registered, alone
  and with the four-hit bit of the candidate, together with the candidates'
  ``id``. At the end of the cycle the segment is written into its hold slot
  and shifted into its window.
- Cycle ``a + 2`` (push). The segment is tested for a candidate, the
  lowest category with a candidate and its first candidate are picked, and
  the pair is pushed, SL1 first. At the end of the cycle the segment's
  record is written to block RAM.

A window is a shift register of compare fields in flip-flops, so the nine
compare units read it without multiplexers. A 32-bit shift register per SL
marks the cycles in which a live segment was written, and a count follows
its ones. Entry ``k`` is valid while the count exceeds ``k``, so it leaves
the window 32 cycles after its write. Only the SL3 fields are moved by half
of each window. An SL3 segment compares its moved fields with the SL1
window, and an SL1 segment compares the moved fields of the SL3 window with
its own, so SL1 needs no adders. The compare units take the slope
difference modulo 2^14 and the ``mid`` difference modulo 2^19. This is
exact, because two slopes differ by less than 2^13 and two ``mid`` values
by less than 2^19 - 2^18. The three subtractions of a compare unit share
one carry chain. A separator bit of 1 over 0 between two fields passes
exactly the carry of a new subtraction to the field above, and the valid
bits of the two segments serve as separators, because the result of an
invalid pair is not used. Since every segment has three or four hits (see
`Input rules`_), a candidate's category needs one bit per segment, set when
all four layers are present. With the new segment fixed, a partner with
four hits always gives the lowest category, so the push stage takes the
first candidate with four hits and otherwise the first candidate. With four
categories, partners within the chi-square cut form a further group among
the six-hit pairs.

Each queue keeps its occupancy as a thermometer code with the head in
entry 0. An entry holds the side and the stamp of the segment that found the
pair. The ids of the pair are kept in distributed RAM, one 16 x 14 store
for the pushes of each side, as a ring per queue with its own write and
read pointers. A push writes its store at ``{queue, write pointer}``, and a
pop moves the read pointer of the head's side. Both stores are read at the
head of the first ready queue in every cycle, and the head's side picks the
word. The deadline test of each head is worked out a cycle early for every
source of the next head (the kept head, the entry behind it and the two
pushes) and registered, together with a ready bit for a full head that is
not late. A head is late when ``(stamp - (core_bx - 20)) mod 64 > 22``,
which is the rule of the matcher chapter with one subtraction per stamp.
The subtraction and the compare are written out bit by bit, so they stay in
LUTs. In phase 0 the lowest ready queue is selected.

A hold record is split by the cycle in which its fields are needed.

.. list-table::
   :header-rows: 1

   * - Part
     - Fields
     - Store
     - Read
   * - first tags
     - tags of layers 0 and 2
     - distributed RAM, 32 x 12 per SL
     - in the selection cycle, to address the hit stores
   * - record
     - ``id[6:5]``, lat, mask, tags of layers 1 and 3, stamp, ``mid``,
       ``t0[14:5]`` (57 bits)
     - block RAM, 32 x 57 per SL
     - at the end of the selection cycle

A record is written to block RAM one cycle after the hold write, from
registers loaded with the hold write, so a selection never reads a slot in
the cycle of its hold write. A block RAM read that meets a write to the
same address returns undefined data. When the selection reads the slot
that the delayed write fills in the same cycle, the slot is read again in
the next cycle. The fields needed in that cycle (mask and the tags of
layers 1 and 3) are then taken from a copy of the write. This relies on
the slot rule of `Input rules`_.

Each SL has two copies of its 64 x 24 hit store in block RAM, one for
layers 0 and 1 and one for layers 2 and 3, so the four hits of a segment
are read in two cycles. Each read is addressed one cycle ahead, layers 0
and 2 from the first tags in the selection cycle and layers 1 and 3 from
the record in the next. Both copies take the clear in phase 0 and the
registered hit in phase 1. A clear writes only the layer field, with a
layer that the copy never serves (2 in the copy of layers 0 and 1, 0 in
the other), so a cleared entry fails the layer test. A read
that meets a write to its own tag is handled as follows:

- against the phase-0 clear, the read gives no hit;
- against the phase-1 hit, the hit is taken from its register, which holds
  it until the record cycle ends.

A count of phase-0 clears since reset, up to 64, and the tag of the first
clear tell whether a tag has been cleared since reset, so the stores need
neither a reset nor valid bits. The freshness test of a read works on the
tag registered in the cycle of its address, to keep it off the block RAM
output.

Each hold slot has an alive flag and the generation (``id[6:5]``) of its
segment in flip-flops. The generation is taken when the segment arrives,
one cycle before its hold write, so the slot's own kill test serves the
segment in the lookup stage. The flag is set on the hold write unless a
kill names the new segment, and cleared when a kill names the slot with
the stored generation. The segment that the new one replaces is
overwritten at the end of the lookup cycle, so its kills no longer
matter. The push stage takes the registered kill test of the written slot.
The record cycle reads the two flags and compares the generations of both
block RAM records with the queued pair.

Refit pipeline
~~~~~~~~~~~~~~

A pair record on ``rec`` in cycle ``r`` gives ``cand`` in cycle ``r + 9``.
The stage registers are numbered by the cycle in which they are loaded.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - r
     - folded row, mirror flag, singular test, table address of half row 0, record register
   * - r + 1
     - half row 0 and the SL1 hit values into the multiplier input registers, address of half row 1
   * - r + 2
     - 12 products of half row 0, half row 1 and the SL3 hit values into the input registers
   * - r + 3
     - half row 0 sums onto the rounding terms, 12 products of half row 1
   * - r + 4
     - full sums, ``t0q``, ``posq`` and ``slopef`` by shifting
   * - r + 5
     - slope terms, ``posq + t0q`` and ``posq - t0q``, output t0 and position, SL1 residuals into the square table address
   * - r + 6
     - slope terms, SL3 residuals, SL1 squares read, SL1 range test, output slope
   * - r + 7
     - sum of the SL1 squares, SL3 squares read, SL3 range test
   * - r + 8
     - sum of the SL3 squares and the SL1 sum, saturation and the candidate register

Four units form the hit values, the SL1 layers in cycle ``r + 1`` and the
SL3 layers in cycle ``r + 2``, from the record registered in cycle ``r``.
An absent layer is not zeroed, because its coefficients are zero and its
square is read from the zero half of the table.

Each of the three sums has one adder tree. Its last adder takes the
rounding term with half row 0 and the registered half sum with half row 1.
A mirrored pattern takes -513 instead of 512 and the result is inverted,
because ``~(P - 513) = 512 - P``. The two fit offsets absorb the inversion,
so only the output t0 needs it explicitly.

Four residual lanes serve both SLs. Lane ``k`` takes SL1 layer ``k`` in
cycle ``r + 5`` and SL3 layer ``k`` in cycle ``r + 6``, so it reads the same
hit value register in both cycles. The slope term of SL3 layer ``k`` is
``B_k = (4779 + 634 k) slopef`` and that of SL1 layer ``k`` is
``-B_(3-k)``. The terms are built from 3 and 9 times ``slopef`` in three
adder levels (99, 381, 585 and 3073 times, then ``B_k``). In cycle
``r + 5`` the first level takes ``~slopef``, every adder takes a carry of 1
and every shift fills with ones, so every node gives ``~(c slopef)``
exactly. ``floor(-B / 4096)`` is then ``floor(~B / 4096)``, plus one when
``slopef`` is a multiple of 4096, because every factor is odd.

A lane forms ``~q = ~(4y - offset) + slope term``, so that the choice of
the offset and of the slope term goes into the carry cells. The low nine
bits of ``~q`` and the presence of the layer address a square table in
block RAM. Entry ``{1, ~q[8:0]}`` holds ``q^2`` and the other half is zero.
The two tables of 1K x 16 have two read ports each, and their output is
registered in the fabric. Bits 20 to 8 of ``~q`` are registered, and the
next cycle tests ``|q| >= 256``, which saturates the chi-square by itself.
The test holds when any of bits 19 to 8 differs from the sign bit 20, or
when ``q = -256``. Four kept LUTs each compare three of the bits with the
sign.

The residuals are formed modulo 2^21. For every row of the table and
every present layer ``i``, ``q_i`` is a linear function of the hit values,
``sum_j M_ij y_j``, plus the rounding of ``t0q``, ``posq``, ``slopef`` and
the slope term, which stays below 3 quarter counts. The largest
``sum_j |M_ij|`` over the table is 7.19, so ``|q| < 7.19 (2^17 - 1) + 3``,
which is below 2^20 for every input that keeps the input rules, and 21 bits
hold every residual exactly. The datapath behind the lanes then needs
``t0q`` and ``posq`` modulo 2^21 only, so the t0 sum is formed modulo 2^31
and the slope terms modulo 2^33. A position half row sums to at most
9,149 / 2^14 per count, so its half sum fits 32 bits. The low bits of a
shifted operand pass a slope adder unchanged, so each slope adder starts at
its shift, with the inversion flag as its carry.

The multipliers are shared by the two half rows, so records must be at
least two cycles apart. The matcher issues only in phase 0, which meets
this.

Every adder of the datapath is a ``chamber_refit_chain`` of carry cells
(``CCU2C``), instantiated directly for synthesis. A parameter gives the
four-input function of each bit. A bit propagates the carry where the
function is set and otherwise passes on its value with inputs c and d low,
as the cell does. With a suitable function the LUT of the carry cell
absorbs a selection or an inversion of an operand, which would otherwise
take one LUT per bit. Simulation uses a model of the same rule, so the
testbench checks the functions.

Every chain gets a feed-in cell pair from nextpnr, so several adders share
one chain as fields. A separator bit between two fields never
propagates and passes its input a on as the carry of the field above. The
four adders of a sum, the three of a hit-value unit, the two of a lane,
the two offsets with the three output fields, and the chi-square tree are
one chain each. The slope terms keep one chain per adder. nextpnr's timing
analysis carries the arrival time of a lower field on through a separator,
and with the slope terms in two joined chains the refit reached only
59.1 MHz.

.. list-table::
   :header-rows: 1

   * - Function
     - ``INIT``
     - Use
   * - ``~a + (b ? c : d)``
     - ``A695``
     - hit drift and wire position with the SL selection, lane offsets
   * - ``a + (b ? c : d)``
     - ``596A``
     - last adder of each sum, with the rounding term or the half sum, and
       of each lane, with the slope term of the SL
   * - ``a + (c ^ d)``
     - ``A55A``
     - hit value with the drift sign, output t0, every plain adder
   * - ``a + (c ^ b)``, d high
     - ``96AA``
     - 3073 times ``slopef``
   * - ``(a ^ b) + (c ^ b)``, d high
     - ``5A66``
     - 3 and 9 times ``slopef``
   * - carry ``a``, c and d high
     - ``000A``
     - separator between two fields

Each of the five kill lookups tests the item's slot in both SLs. Lookup 0
serves the arriving record and lookup ``g`` the item in stage ``2g - 1`` or
``2g``, whose ids are loaded when the item enters stage ``2g - 1``. The test
of one SL (``tile_kill32``) selects the mask bit and the two
generation bits of the slot, each in two 16-way groups. A group is the eight
LUTs of a logic tile, each a 2-way selection, with the four ``PFUMX`` and
three ``L6MUX21`` multiplexers of the tile, which nextpnr packs with their
LUTs and counts as no further logic cells. The flow maps without wide LUTs,
so the group instantiates them for synthesis. The first LUT of a generation
group compares the selected bit with the item's generation bit on its
otherwise unused fourth input, so the group gives the equality directly.
For each group half a LUT joins the mask bit and the two equalities, and a
``PFUMX`` on ``id[4]`` picks the half, so one SL costs 50 LUTs. The matcher
makes its arrival kill tests with the same module and reads the alive
flags of the record cycle with 32-way selections of two groups and a 2-way
step (``tile_select32``). The modules are in ``rtl/core/tile_select.v``,
which the late-kill table of the back ends uses as well.

Ports
~~~~~

``matcher`` and ``chamber_match_refit`` take one chamber. Side ``s`` is 0
for SL1 and 1 for SL3.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``seg_valid``, ``seg``
     - 2, 206
     - released segment of side ``s`` at bit ``s`` and ``[103s+102:103s]``
   * - ``late_kill_mask0``, ``late_kill_gen0``
     - 32, 64
     - late kills of the SL1 ghost filter, as it raises them
   * - ``late_kill_mask1``, ``late_kill_gen1``
     - 32, 64
     - late kills of the SL3 ghost filter
   * - ``hit_valid``, ``hit_tag``, ``hit``
     - 2, 12, 48
     - hit entering the core, side ``s`` at bit ``s``, ``[6s+5:6s]`` and ``[24s+23:24s]``
   * - ``rec_valid``, ``rec``
     - 1, 248
     - pair record (``matcher`` only)
   * - ``rom_addr``, ``rom_word``
     - 12, 180
     - half-row address in the cycle of the read, word in the next cycle (``chamber_match_refit``)
   * - ``cand_valid``, ``cand``
     - 1, 81
     - chamber candidate in the format of the refit chapter
   * - ``counters``
     - 16 (C + 6)
     - counter ``n`` at ``[16n+15:16n]``

``chamber_pair_phi`` has the same ports for two chambers. SL ``n = 2c + s``
of chamber ``c`` takes bit ``n`` of ``seg_valid`` and ``hit_valid``,
``seg[103n+102:103n]``, ``late_kill_mask[32n+31:32n]``,
``late_kill_gen[64n+63:64n]``, ``hit_tag[6n+5:6n]`` and
``hit[24n+23:24n]``. Chamber ``c`` has ``cand_valid[c]``,
``cand[81c+80:81c]`` and counters from bit ``16 (C + 6) c``. Chamber 0 uses
port A of the table and chamber 1 port B.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``CATEGORIES``
     - 3
     - 3 sorts by hit count, 4 splits six-hit pairs on ``chi2 <= CHI2_CUT`` of both segments
   * - ``CHI2_CUT``
     - 0
     - chi-square cut of the chi-square category
   * - ``DEPTH``
     - 4
     - entries per queue (``matcher``)
   * - ``ROM_DIR``
     - ``rtl/rom/``
     - folder of ``chamber_fit_table_col0.hex`` to ``col9.hex``

Pair record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - mask, SL1 in bits 3 to 0
   * - [15:8]
     - lat, SL1 in bits 11 to 8
   * - [191:16]
     - hit ``h`` (SL1 layers 0 to 3, then SL3) at ``[22h+37:22h+16]`` as ``{cell, time}``, zero for an absent layer
   * - [206:192]
     - ``t_ref``
   * - [225:207]
     - ``x_ref``, two's complement
   * - [231:226]
     - stamp
   * - [238:232], [245:239]
     - SL1 ``id``, SL3 ``id``
   * - [247:246]
     - category

Counters
~~~~~~~~

The counters are 16 bits and wrap. Their order is ``candidates``,
``pushes[0]`` to ``pushes[C-1]``, ``queue_drops``, ``cancelled``,
``issued``, ``refits`` and ``refit_drops``. Both units register the events
of a cycle and add them in the next one, so a counter shows the events of
cycle ``c`` from cycle ``c + 2``. This keeps the popcounts and kill checks
out of the counter adders.

Input rules
~~~~~~~~~~~

The RTL matches the model for any input that keeps these rules:

- every segment has three or four hits, since the model has no category for fewer;
- every hit value ``y`` of a pair lies within ``±(2^17 - 1)`` counts, since the
  multipliers take 18 bits;
- pair records are at least two cycles apart;
- two segments of one SL in consecutive cycles never share a hold slot,
  since a selection that meets the delayed block RAM write reads the slot
  again in the next cycle.

The ghost filters keep the first and the last rule by construction, the
last because a filter numbers its entering segments in order and so
reuses a slot only 32 segments later. The matcher keeps the third. The model does not bound ``y``, which stays small for any
segment whose fitted position agrees with its own hits.

Differences between the chapters and the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL follows the model where the text differs. The overview gives the
refit 10 cycles from pair record to candidate. The refit chapter and the
model give 9 (``r + 9``), which is 10 cycles from the issue.

Verification
~~~~~~~~~~~~

The unit testbench drives the RTL and the model with the same inputs and
compares every cycle: the pair record or the candidate, and every counter
after each idle stretch. The inputs are SL3 segments 0 to 17 BX after and
before their SL1 partner, the limits of every compatibility window, bursts
that fill every queue and pass the deadline, late kills in every stage and
of an older generation, SL pipelines of generated muons with overlaps,
twins, noise and pileup, random traffic with random kills, and resets in
mid-traffic. It passes in Icarus and in Verilator (12,879 checks for the
matcher, 12,784 for the matcher with the refit). Every function that a
continuous assignment calls takes all the signals it reads as arguments,
because Icarus re-evaluates such an assignment only when an argument
changes.

Each of the following faults, planted in a copy of the matcher, failed
the testbench in both simulators:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Mismatches (matcher, with refit)
   * - issue deadline 23 BX instead of 22
     - 268, 264
   * - window entry held for 31 cycles instead of 32
     - 22, 10
   * - best pair taken from the highest category
     - 615, 621
   * - hit-store tags read as cleared since reset
     - 11, 10
   * - push stage not checked against kills
     - 10, 10
   * - kill of a segment in its write cycle ignored
     - 12, 8

The pipeline vectors of the testbench never reach the block RAM
collisions of `Matcher pipeline`_, because their hits and segments keep the
order of a real SL pipeline. The testbench therefore also runs three sets
of random vectors (``model/vectors/matcher.py --collisions``) of 6,000
cycles each, with hit and segment tags drawn within 2 or 6 BX of the
present tag, and ids drawn from a pool of 4 or 12 per SL so that a slot is
reused while its pair waits. Each of these faults passed the pipeline
vectors and failed an earlier run of twelve such sets in both simulators;
the three sets of the testbench catch each of them as well:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Failing runs of 24
   * - hit written in phase 1 not taken from its register
     - 24
   * - read against the phase-0 clear taken as a hit
     - 24
   * - slot not read again after the delayed record write
     - 24
   * - fields of the delayed write not taken from its copy
     - 12 (the runs with an id pool)

Refit faults planted in the same testbench before the refit was reworked
(see `Refit resources`_ for the faults planted after it):

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Mismatching cycles
   * - 317 used for 951 in the layer-3 slope term
     - 174
   * - ``+1`` missing from the negative square
     - 24
   * - 13 squared taken as 168
     - 0 in 3,000 cycles, 2 in 8,000 cycles of dense tracks
   * - output stage not checked against kills
     - 14
   * - drift sign inverted
     - 245
   * - t0 rounding term 0 instead of 512
     - 61
   * - input drops left out of ``refit_drops``
     - 5,300

The table fault moves the sum of squares by one, which shows after the
shift by 4 only one time in 16. A slope rounding term of 1023 instead of
1024 was not caught, because it differs only when the slope sum is 1024
modulo 2048, and no input of the bench produced that sum. Taking the
negation for half row 1 from stage 1 is equivalent, because the matcher
holds its record between issues, and was not caught.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Each unit is timed alone out of context at 107 MHz, seed 1::

    bash scripts/ooc.sh TOP OUT 107 FILES...

which runs ``yosys synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --placer static --freq 107``.
LUT counts are nextpnr's ``TRELLIS_COMB``, which also counts the carry and
distributed RAM cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax (MHz)
   * - ``chamber_refit``
     - 1,971
     - 1,654
     - 2
     - 12
     - 116.0
   * - ``matcher``
     - 2,416
     - 1,927
     - 8
     - 0
     - 114.1
   * - ``chamber_pair_phi`` (synthesis only)
     - 4,655 LUT4, 1,991 carry and 40 RAM cells
     - 7,102
     - 50
     - 24
     - not routed

The pair row is a Yosys synthesis of ``chamber_pair_phi`` with the flow of
``scripts/ooc.sh``, counters included. Before the fourth area round of the
matcher and refit it gave 4,927 LUT4 with the same carry, RAM and FF
counts, 9,149 logic cells against 8,877.

The refit meets 107 MHz. Its first run reached 100.3 MHz, limited by the
drop counter that summed the kill tests of all stages in one cycle. The
events are now registered before they are added.

The first matcher compared every arriving segment with all 32 held slots
of the other SL in one cycle, kept a 32-bit partner vector in every queue
entry, cleaned the queue heads against all partners every cycle, and read
each segment's four hits on arrival from four hit stores per SL with 256
valid bits. It took 23,334 LUTs and reached 70.6 MHz, limited by the head
cleaning, pop and push of one cycle, and a chamber pair synthesized to
42,340 LUT4 and 5,733 carry cells. The present matcher compares each
segment with the four newest held segments of the other SL, keeps only
its best pair, queues single pairs, and reads the hits once per issued
pair from two hit-store copies per SL that clear themselves every BX. The
row "after" below is the figure before the block RAM stores of
`Matcher resources`_.

.. list-table::
   :header-rows: 1

   * - Matcher
     - LUT
     - FF
     - Fmax (MHz)
   * - all-slot compare, partner vectors (before)
     - 23,334
     - 6,935
     - 70.6
   * - window of four, single-pair queues (after)
     - 4,697
     - 2,056
     - 111.3 (109.4 on seed 2)

Each row below is one run of the present design, with the change that
preceded it:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - Fmax (MHz)
     - Worst path
   * - window of eight, best pair chosen in the lookup stage
     - 5,655
     - 72.6
     - ``mid`` compare, category, best pair, push
   * - checks registered, best pair chosen in the push stage
     - 5,641
     - 91.5
     - head stamp, deadline test, selection, hold-record read
   * - head deadline tests registered, window of four
     - 4,818
     - 118.2
     -
   * - alive flags with a shared kill test for the written slot, absent
       hits cleared through the register reset, ``45 s`` as ``5 (9 s)``
     - 4,699
     - 113.7
     -
   * - the same with ``45 s`` as four terms
     - 4,764
     - 107.8
     -
   * - unused record bits dropped for lint
     - 4,697
     - 111.3
     -

A window of four gives the same model figures as a window of eight, and a
window of three or two loses 0.4 and 0.7 points of the phi efficiency with
pileup of 0.05 per chamber per BX.

Matcher resources
~~~~~~~~~~~~~~~~~

The matcher was reduced from 4,697 to 3,053 LUTs with the same function
and latency, at the cost of eight EBRs. Both figures come from the same
command at seed 1::

    bash scripts/ooc.sh matcher build/area-matcher/ooc 107 rtl/core/matcher.v

.. list-table::
   :header-rows: 1

   * - Version
     - LUT
     - FF
     - EBR
     - Fmax (MHz)
   * - before
     - 4,697
     - 2,056
     - 0
     - 111.3
   * - after
     - 3,053
     - 2,069
     - 8
     - 116.5 (116.4 on seed 2)

A 16 x 4 distributed RAM takes eight ``TRELLIS_COMB`` cells in nextpnr's
count, so the hit stores and hold records were 1,376 of the 4,697 LUTs.
Most of the saving came from moving them into block RAM:

- The four hit-store copies became four EBRs. Their read is registered, so
  each read is addressed a cycle ahead, from the distributed RAM in the
  selection cycle and from the block RAM record in the next. A read that
  meets a write to its own tag is undefined in block RAM, and the two cases
  are handled from registers (see `Matcher pipeline`_).
- The hold records became one EBR pair per SL, except the tags of layers 0
  and 2, which must address the hit stores in the selection cycle. The
  delayed write and the second read keep the model's order of hold write
  and selection.
- The generation of a slot is taken on arrival, so its own kill test
  replaces the lookup of the written segment and of the push stage.
- The slot and the category tests were cut to the bits that decide them,
  and the three subtractions of each compare unit share one carry chain.
- The presence tests were kept apart from the block RAM output with
  ``keep`` wires, because ABC otherwise put five or six levels of logic
  behind the 4.1 ns clock-to-output of the EBR.

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - EBR
     - Fmax (MHz)
     - Worst path
   * - hit stores in block RAM
     - 4,032
     - 4
     - 102.4
     - selection, hold record, collision test of the read tag
   * - collision tests on registered tags, queue entries as SL1 and SL3
       ids with a ready bit, narrower compares, slot number dropped from the
       hold record
     - 3,860
     - 4
     - 101.5
     - hit-store output, presence test, record
   * - stamp, ``mid`` and ``t0`` in block RAM with the delayed write,
       presence test split
     - 3,628
     - 6
     - 117.7
     -
   * - generation taken on arrival, category from the four-hit bits
     - 3,418
     - 6
     - 105.4
     - hit-store output, presence test, record
   * - rest of the record in block RAM
     - 3,278
     - 8
     - 85.3
     - record output, tag, freshness test, presence test
   * - freshness tested on registered tags
     - 3,277
     - 8
     - 112.2
     -
   * - clear writes only the cell, decoders, kill tests and queue
       multiplexers kept apart
     - 3,145
     - 8
     - 114.5
     -
   * - partner picked by priority, one subtraction per deadline test
     - 3,122
     - 8
     - 112.7
     - ``t0`` compare, category, ``found``, push
   * - unused bits dropped for lint
     - 3,120
     - 8
     - 113.5
     - ``t0`` compare, category, ``found``, push
   * - the three subtractions of a compare unit in one carry chain
     - 3,065
     - 8
     - 108.4
     - window valid bit, compare chain, category, ``found``, push
   * - ``found`` tested in the push stage
     - 3,057
     - 8
     - 109.4
     - hit-store output, presence test in five levels, hit register
   * - presence test in three levels after the block RAM
     - 3,060
     - 8
     - 118.5
     -
   * - queue multiplexers left to synthesis
     - 3,053
     - 8
     - 116.5
     - window valid bit, compare chain, category, ``any``

The eight EBRs are filled to less than a tenth, but each hit-store copy
is read and written in every cycle and each record store can be written
in every cycle, so no two stores can share a block.

A third round cut the matcher from 2,968 to 2,520 logic cells with the
same ports, latency and function. The first figure is the version above,
run with the present flow. Every step passed the unit testbench in Icarus and Verilator, and every
figure comes from::

    OOC_SEED=1 bash scripts/ooc.sh matcher OUT 107 rtl/core/matcher.v rtl/core/tile_select.v

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - Fmax (MHz)
   * - before
     - 2,968
     - 2,069
     - 118.2
   * - pair ids in distributed RAM rings
     - 2,752
     - 1,925
     - 112.9
   * - deadline tests written out in LUTs
     - 2,675
     - 1,925
     - 112.9
   * - best pair from the four-hit groups, stores read at the first ready
       head in every cycle
     - 2,654
     - 1,918
     - 117.2
   * - window validity from a shift register of writes and its count
     - 2,603
     - 1,938
     - 121.0
   * - clear writes the layer, later stamp without the side multiplexers
     - 2,593
     - 1,938
     - 118.0
   * - moved compare fields for SL3 only
     - 2,548
     - 1,927
     - 120.3
   * - freshness compare in LUTs
     - 2,520
     - 1,927
     - 112.0 (114.7 on seed 2)

A queue entry took about 47 cells, because every bit takes the shift from
the entry behind or either push. The ids are 14 of its 21 bits, and they
are written once into a ring and read once at the selection, so two
distributed RAMs of 16 x 14 replace their 168 flip-flops and multiplexers.
The side and the stamp stay in the entries, because the deadline tests
read the stamps of the head and of the entry behind it in every cycle.
With the stores in the selection path the design first reached 105.8 MHz.
The store address now leaves out the phase, and the path runs::

    clk-to-q  0.40  0.40 Source head_ready_TRELLIS_FF_Q_1.Q
    ...
    setup     0.17  8.93 Source hit_store[1].store_b.0.0.ADB7
    1.83 ns logic, 7.10 ns routing

through the read pointer, both distributed RAMs, the first tags and the
hit-store address. nextpnr gives every carry chain a feed-in and often a
feed-out cell pair, so a subtraction of six bits with its compare took 16
cells. Written out in LUTs, a deadline test takes about 12. The freshness
test keeps its subtraction on a chain and compares in LUTs. Written out
entirely in LUTs it took 5 cells more.

These attempts were measured and dropped:

- the groups of the best pair tested in the push stage instead of the
  lookup (2,693 cells, 109.0 MHz);
- 32-way selections in kept 4-way steps for the alive flags and the
  arrival kill tests, which took about 135 LUTs more than synthesis
  alone;
- the push-stage kill test read from the alive flag of the written slot,
  one LUT less on a longer push path;
- the offset ``45 s / 16`` from narrower adders, 8 LUTs more;
- one deadline test per queue on the stamp of the next head, 3 LUTs less
  on the placement path.

The parameter ``CATEGORIES = 4`` has no model vectors. The matcher with
four categories was compared cycle by cycle with the version before this
round, on the stimulus of the unit testbench with cuts of 0, 9 and 40 and
on the same stimulus with the chi-square of every segment drawn from seven
values and cuts of 9 and 10. All outputs agreed. A fault planted in the
chi-square group gave 6,479 mismatching cycles.

Faults planted in the new parts failed the unit testbench: a window of 31
cycles (22 mismatches), the read pointer of the other side moved on a pop
(1,299 in the pipeline vectors), the clear writing a served layer into the
second copy (230) and the best pair taken without the four-hit group
(178). The testbench never gives an SL3 pair stamps 32 apart, so dropping
that case of the later stamp passes it. The rule was checked instead
against the model's ``later_stamp`` over all 8,192 stamp pairs and sides,
where the dropped case gives 64 mismatches.

The target of 2,500 LUTs is still missed by 20. A synthesis with parts
removed shows what remains:

- the nine compare units, 450 carry cells and about 120 LUTs of range
  tests;
- the kill logic, about 255 LUTs (the arrival kill tests, the generation
  test of the 64 slots and the push-stage kill test), and the alive flags
  with their reads for the record, about 120;
- the stamps of the queue entries with their deadline tests, about 200;
- the presence and collision tests of layers 1 and 3, about 130, and the
  freshness tests, about 95;
- the position and slope arithmetic on arrival, 65 carry cells;
- the counters, about 135, which the phi image leaves open.

A fourth round cut the matcher from 2,520 to 2,416 logic cells with the
same ports, latency and function. Synthesis had built each of the six
32-way selections of the arrival kill tests and the two alive-flag reads
of the record cycle from about 28 LUT4. They now use the 16-way groups of
the refit's kill lookups (see `Refit pipeline`_), so an arrival test takes
50 LUTs and an alive read 17. The figures come from the command above, at
seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - Fmax (MHz)
   * - before
     - 2,520
     - 1,927
     - 112.0 (114.7 on seed 2)
   * - arrival kill tests and alive reads in 16-way groups
     - 2,416
     - 1,927
     - 114.1 (114.7 on seed 2)

The worst path now runs from the record store through the alive reads
into the record's valid bit::

    clk-to-q  4.26  4.26 Source record_store[0].store.0.1.DOB2
    ...
    setup     0.00  8.77 Source rec_valid_TRELLIS_FF_Q.DI
    5.16 ns logic, 3.60 ns routing

The zero tests of the compare units, kept in groups of three and four
bits, took 18 instead of 20 LUTs in a compare unit alone but 3 LUTs more
in the matcher, where the mapper merges the tests with the candidate
reductions, and were dropped.

Refit resources
~~~~~~~~~~~~~~~

The refit was reduced from 6,651 to 4,373 LUTs in a first round, to 2,462
LUTs in a second and to 1,998 in a third, with the same function, latency
and ports. Every figure comes from the same command at seed 1::

    OOC_SEED=1 bash scripts/ooc.sh chamber_refit OUT 107 rtl/core/chamber_refit.v \
        rtl/core/tile_select.v

.. list-table::
   :header-rows: 1

   * - Version
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax (MHz)
   * - before
     - 6,651
     - 3,188
     - 0
     - 12
     - 124.7
   * - first round
     - 4,373
     - 2,695
     - 0
     - 12
     - 114.7
   * - second round
     - 2,462
     - 2,256
     - 2
     - 12
     - 113.7 (118.3 on seed 2)
   * - third round
     - 1,998
     - 1,654
     - 2
     - 12
     - 110.8 (108.3 on seed 2)

The first round made every adder a two-operand carry chain, shared the
kill lookups between neighbouring stages and applied the mirror to the t0
accumulator. The second round went through the steps below. The first
step is the shared version that exposed the Yosys crash described further
down.

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - Fmax (MHz)
   * - residual lanes, squares and chi-square tree shared by the two SLs
     - 3,477
     - 117.5
   * - squares from block RAM, kill selections in 4-way steps
     - 2,812
     - 90.4
   * - range test moved to the cycle after the residual
     - 2,792
     - 113.4
   * - SL selection of the hit values, drift sign, offset choice and output
       t0 sign in the carry cells
     - 2,535
     - 112.1
   * - rounding term chosen in the last adder of each sum
     - 2,498
     - 115.1
   * - every adder a carry-cell chain, ``slopef`` held and inverted by the
       first slope level
     - 2,462
     - 113.7

With the squares in block RAM the worst path ran from the slope register
through the slope terms and the residual into the range test of the same
cycle (11.1 ns). The range test now reads the registered residual. The
worst path of the final version starts at the inversion flag of the slope
terms and ends at the address of a square table::

    clk-to-q  0.40  0.40 Source invert_TRELLIS_FF_Q.Q
    ...
    setup     0.17  8.80 Source square_table_a.0.0.ADB12
    3.49 ns logic, 5.31 ns routing

The full phi image needs two more EBRs per chamber for the square tables.

The third round started from 2,363 LUTs, 1,692 FFs and 115.6 MHz
(113.8 on seed 2), the second-round refit with the multiplier registers in
the ``MULT18X18D`` blocks and the carry clean-up of the present flow. The
carry cells were 1,430 of its 2,363 cells and the kill selections 630. The
steps were:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - Fmax (MHz)
   * - residuals modulo 2^21, t0 sum modulo 2^31, slope terms modulo 2^33
       from their shifts, slope term selected in the lane, adders joined as
       fields of one chain, the slope terms in two chains
     - 2,126
     - 59.1
   * - slope terms in one chain per adder
     - 2,134
     - 117.2
   * - kill lookups on the stage pairs ``2g - 1`` and ``2g``, the arriving
       record without a selection
     - 2,120
     - 117.3
   * - slope terms from 3, 5 and 4097 times ``slopef`` in nine adders
     - 2,105
     - 104.0
   * - ten slope adders again, 381 times ``slopef`` modulo 2^29
     - 2,120
     - 110.0
   * - kill selections in 16-way groups with the tile multiplexers
     - 1,998
     - 110.8

The joined slope chains failed because nextpnr times a chain as one adder,
so the arrival of the first slope level ran on through every field above
it. The nine slope adders (317 = 5 * 64 - 3, 4145 = 4097 + 3 * 16, then
``4145 + 317 * 2^(k+1)`` and ``317 * 32 - 4097``) are the fewest that we
found for the four factors in three levels, but their 32-bit subtraction
lengthened the slope path to 9.6 ns. The worst path of the third round is
still the slope path::

    clk-to-q  0.40  0.40 Source slope_f_TRELLIS_FF_Q_3.Q
    ...
    setup     0.20  9.03 Source square_table_b.0.0.ADA11
    3.48 ns logic, 5.54 ns routing

A fourth round cut the refit from 1,998 to 1,971 logic cells with the
same ports, latency and function, at seeds 1 and 2 of the same command:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - Fmax (MHz)
   * - before
     - 1,998
     - 1,654
     - 110.8 (108.3 on seed 2)
   * - generation bits compared in the first LUT of their kill groups
     - 1,983
     - 1,654
     - 115.8 (116.8 on seed 2)
   * - range test on bits 20 to 8 of ``~q`` against the sign
     - 1,971
     - 1,654
     - 116.0 (116.7 on seed 2)

The range test had taken 12 LUTs per lane on a register of 17 bits, four of
them copies of the sign. With the four kept sign compares it takes 9. The
same test written as one expression without the kept compares took about 13.

With the matcher the refit is still above the estimate of 2,000 LUTs per
chamber for both. What remains of the refit is:

- the five kill lookups (about 500 LUTs), ten SL tests of 50 LUTs each,
  whose number follows from up to five items in nine stages that must each
  be checked in every cycle
- the three adder trees, one chain of four 31-bit to 34-bit fields each
  (about 400)
- the slope terms, ten adders of 25 to 33 bits (about 310)
- the four residual lanes, one chain of two 21-bit fields each (about 180)
- the four hit-value units, one chain of three fields each (about 180)
- the offsets with the output fields and the chi-square tree, one chain
  each (about 170)

These figures include the feed-in cell pair of each chain.

The ``ALU54B`` blocks next to the multipliers could take part of the adder
trees, and were not tried. In the phi image the table's OR of three block words adds 180
LUT4 per chamber. A column held in 4K x 4 blocks needs no OR, at 4.5
blocks per 18-bit column instead of 3.

The FF count is mostly the pipeline: the kill vectors (192), the record
(230) and the hit values up to the lanes (216). The coefficient and product
registers of the multipliers (564 FFs) are placed in the ``MULT18X18D``
blocks, because Yosys maps a product without the block's registers. The
refit instantiates the block under ``SYNTHESIS`` in
``chamber_refit_product``, with the input A, input B and output registers
on ``CLK0``, ``CE0`` held high and ``RST0`` held low. Input B is loaded with
the hit values in the same cycle as ``value``, which stays in the fabric
for the lanes. Simulation runs the other branch, plain registers around the
product, and the unit testbench ``dsp_check`` proves the two branches equal.
At seed 1 the refit takes 2,355 LUTs and 1,692 FFs (118.32 MHz), against
2,355 LUTs and 2,256 FFs (113.29 MHz) with the registers in the fabric,
both with the carry map of ``scripts/ooc.sh``.

Yosys crash on the full image
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Yosys 0.69 runs ``opt_clean`` on several threads for a module of more
than about 20,000 cells or wires. Only the flattened full image is that
large, so the unit and chamber-pair syntheses never use the threads. The
version with the shared lanes crashed in ``OPT_CLEAN`` of the full phi
synthesis (exit 139). The same sources passed with
``YOSYS_MAX_THREADS=1`` (115,571 logic cells, 12.5 minutes). A copy without
any kept hierarchy crashed as well, at an earlier ``OPT_CLEAN``. We found
no construct in the refit that causes the crash. It is most likely a race
in the threaded pass that some netlists expose. The present refit passed
the full phi synthesis with the default threads, with 111,720 logic cells,
71,264 FFs and 132 of 208 DP16KD for the image with the other units as
they were at the time.

Refit verification
^^^^^^^^^^^^^^^^^^

The refit passes the unit testbench of the matcher and the refit in
Icarus and in Verilator. Three properties that the testbench cannot reach
are proved by the refit checks (``tb/unit/refit_checks/run.sh``) with
Yosys ``sat`` on the RTL itself:

- the output slope rounding and saturation over every 23-bit ``slopef``
- the range test and the square table over every 21-bit residual
- each carry-chain function, as carry cells with Yosys's cell model and as
  the simulation model, against its arithmetic at 18 and 25 bits

Planted faults in a copy of the RTL were caught as follows:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - lane offset chain with ``a + (b ? c : d)`` instead of ``~a + (b ? c : d)``
     - testbench, 95 mismatches
   * - absent half of the square table not zero
     - testbench, 7 mismatches
   * - data bits swapped in the first LUT of the 4-way kill selection
     - testbench, 43 mismatches
   * - first slope level without the inversion in stage 5
     - testbench, 89 mismatches
   * - rounding term chosen with the stage 3 flag instead of stage 4
     - testbench, 1,368 mismatches
   * - drift sign inverted
     - testbench, 1,368 mismatches
   * - all-ones test of the slope saturation over bits 15 to 2
     - slope check, 4 values
   * - negative range test without the zero low byte (``q = -256``)
     - range check, 1 value (the testbench passes)
   * - one wrong ``INIT`` bit in each carry-chain function
     - function proof, every function and width
   * - separator passing the inverse of its carry (``0005``)
     - testbench, 1,368 mismatches
   * - slope terms of the two SLs swapped in the lane
     - testbench, 87 mismatches
   * - drift sign inverted at the separator of the hit-value chain
     - testbench, 1,367 mismatches

The 21-bit width of the lanes and the widths behind them rest on the bound
given in `Refit pipeline`_, not on the testbench. The testbench runs the
simulation branch of the kill tests and selections. The refit checks prove
the synthesis branch of ``tile_select16``, ``tile_select32`` and
``tile_kill32``, with the Yosys models of ``LUT4``, ``PFUMX`` and
``L6MUX21``, equal to the simulation branch with a Yosys miter and ``sat``.
A wrong LUT ``INIT`` and swapped ``PFUMX`` inputs each failed that proof
when it was first written.

Faults planted in a copy of the RTL of the fourth area round, when the
matcher and the refit each kept a copy of these modules (``matcher_*`` and
``chamber_refit_*``):

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - matcher: first generation group compared with ``id[6]`` instead of ``id[5]``
     - testbench, 12 mismatches in the matcher's pipeline vectors
   * - refit: the same fault in ``chamber_refit_kill32``
     - testbench (Verilator), 34 mismatches
   * - matcher: ``INIT`` of the 2-way LUT ``CA53`` instead of ``CA35``
     - proofs of ``matcher_select16`` and ``matcher_kill32``
       (``matcher_select32`` holds the fourth input high, where the
       ``INIT`` is unchanged)
   * - range test without ``q = -256``
     - range check (the testbench passes, as above)
   * - range test comparing one group with bit 11 instead of the sign
     - range check
