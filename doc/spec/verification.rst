Verification cases
------------------

The top-level testbench plays cases written by the model. A case is a short
run of a few hundred BX in which generated muons, noise and pileup go
through the model's link sender, the fault injection on the serial lines,
the receiver model and the whole-image model. The testbench sends the link
words of the case into the input pins and compares the output pins with the
expected slots. Every case is written by one command and committed with its
generator::

    python3 model/write_cases.py --all

The model's sender puts at most one hit per BX on each SL stream, in TDC
time order. A hit may be sent in the BX of its TDC time or up to 8 BX
later, and a hit that would wait longer is dropped. The cases keep the
occupancy low enough that the sender drops nothing.

Time base of a case
~~~~~~~~~~~~~~~~~~~

Row ``n`` of every file belongs to BX ``n`` of the case. The TDC time of the
hits counts in the same BX, so a hit sent in row ``n`` has ``time_bx`` of at
most ``n`` and at least ``n - 8``. The frame pattern phase of row ``n`` is
``n`` modulo 8, and every case has a multiple of 8 rows.

The core never compares a TDC time with its own BX count. Stamps, tags and
deadlines are all taken from the arrival BX, so the slots do not depend on
which ``bx_count`` row 0 is given. The testbench programs each group's
offset for a frame age of 3 (see the section Frame to BX of the links
chapter) and may start row 0 in any BX. Output row ``n`` is the slot that
leaves the output pins 32 BX after row ``n - 32`` arrived, so it carries
the items whose stamp is the arrival BX of row ``n - 32``. The first 32
output rows are therefore empty. The output words in ``out_g<g>.hex`` carry
the frame bits of phase ``n`` modulo 8, which is the output phase when the
arrival BX of row ``n`` is ``n`` modulo 8.

Rows 0 to 15 carry empty frames and rows 0 to 7 equal rows 8 to 15 on the
wire, even with pair delays. The testbench may send rows 0 to 7 any number
of times before row 0 to let the receivers align, and again after the last
row while it reads the counters. Every case ends with at least 40 rows of
empty frames.

File formats
~~~~~~~~~~~~

Every file is plain hexadecimal text for ``$readmemh``. It starts with
comment lines (``//``) that name the generator command, the case and the
layout of a row. Values in a row are separated by spaces, so a row of ``k``
values fills ``k`` consecutive memory words.

.. list-table::
   :header-rows: 1

   * - File
     - Row
     - Values per row
   * - ``link_g<g>.hex``
     - one BX at the input pins of group ``g``
     - five 12-bit words, pair 0 to pair 4, bit 0 sent first
   * - ``slot_g<g>.hex``
     - one BX at the output pins of group ``g``
     - compare flag (1 compare, 0 ignore), 40-bit primitive slot
   * - ``out_g<g>.hex``
     - one BX at the output pins of group ``g``
     - four 12-bit words, pair 0 to pair 3, bit 0 sent first
   * - ``expect.hex``
     - one value
     - image (0 phi, 1 theta), row count, then per group the CRC errors,
       pattern errors, bad frames and alignment restarts, then per group
       the number of non-empty output slots, each after a comment naming it

The link words are the words on the wire after the injected faults. The
output words are the slots framed with ``crc4``. A row whose compare flag
is 0 lies 32 BX or more after an alignment restart of its group. The model
does not follow the realignment, and a hit arriving in BX ``a`` can change
output rows from ``a`` on. The receiver needs far more than 32 BX to
realign, so the rows before that point are exact.

Receiver model
~~~~~~~~~~~~~~

The model's receiver reads each pair at the delay the aligner found on the
empty frames of the lead-in, and checks every frame as the links chapter
describes in its section Frame check, bad-frame window included. After a
restart it delivers empty frames for the group to the end of the case. An
idle line (all words zero) fails the CRC in every BX, because the seed is
non-zero, and the frame bits in four BX of eight.

Case list
~~~~~~~~~

Each of the first six cases exists for both images, named ``phi_<case>``
and ``theta_<case>``. The others are phi only.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - What it checks
   * - ``clean``
     - single muons 24 BX apart over all chambers, no noise
     - the data path end to end, the fixed latency of 32 BX and the slot
       fields
   * - ``noise``
     - the muons of ``clean`` with 20 kHz of uncorrelated hits per cell
     - grouping and filtering with random extra hits
   * - ``pileup``
     - single muons, extra muons at 0.02 per chamber per BX in other
       crossings, 95% hit efficiency
     - three-hit segments, neighbouring crossings and the output
       scheduler's choice when two primitives share a slot
   * - ``muons_64bx``
     - one muon per chamber repeated 64 and 128 BX later with the same
       cells and times, so every hit tag repeats
     - that a history entry whose newest hit is 32 BX or more older takes
       no part in a duel, so the repeated muon is not killed
   * - ``twins``
     - near-vertical muons passing within 24 counts of the wires of layers
       0 and 2
     - twin laterality hypotheses of one group fitted in consecutive
       cycles, of which only one may survive the ghost filter
   * - ``overlap``
     - pairs of muons of one crossing, 0.4 to 1.2 cells apart with opposite
       angles
     - that a ghost built from hits of both muons, once killed, kills
       neither real segment
   * - ``phi_matcher_spread``
     - muons whose SL3 segment finishes from 8 BX before to 8 BX after the
       SL1 segment
     - matching on fitted t0 with segments held for 16 BX, and the pair's
       stamp taken from its later segment
   * - ``phi_link_gap``
     - idle lines on group 1 for 6 BX (from BX 100) and on group 3 for 3 BX
       (from BX 180)
     - bad frames replaced by empty frames and counted, without an
       alignment restart
   * - ``phi_crc_errors``
     - one payload bit flipped in each of 12 frames that carry hits
     - CRC errors counted per group and the hits of those frames lost
   * - ``phi_misaligned_pair``
     - pair 3 of group 2 takes one extra bit at BX 150
     - bad frames on every following BX, the restart at the sixteenth, and
       the other groups unaffected
   * - ``phi_deskew``
     - fixed delays of 0 to 23 bits per pair, different in every group
     - that the aligner finds every pair's frame bit and deskews the pairs,
       so the outputs equal those of a case without delays

Reset structure check
~~~~~~~~~~~~~~~~~~~~~

The rx, tx and ``sys_clk`` resets are asserted asynchronously (clocking
chapter, section Resets), so they can rise inside the setup window of any
register or memory write of their domain. Where it is a logic term of a memory write, the
address, the data and the enable of one write can each see a different
value of the reset, and the memory keeps the torn word after the reset
ends. Simulation cannot show this, so ``python3 scripts/reset_check.py PHI``
(and ``THETA``) checks the structure of each image instead. It reads the RTL
into Yosys and stops at the coarse netlist (``proc``, ``flatten``,
``opt -mux_undef``, memories collected into ``$mem_v2`` cells), which takes
one to two minutes per image.

The check starts from two kinds of net:

- the output of every reset synchronizer stage, a register with an
  asynchronous set or reset whose data input is a constant or the output of
  another such stage,
- every net that drives an asynchronous set, reset or load, or the reset of
  a PLL, clock divider, edge clock or gearing cell.

It follows their fan-out through logic and stops at every register. It
fails where that fan-out reaches

- the address, data or enable of a memory write port, when the net is
  asserted asynchronously or comes from registers of another clock,
- a synchronous input of a register, or of a registered memory read port,
  of a clock that none of the net's source registers has.

A register that takes the net straight into its data input, and whose
output feeds only one register of its own clock, is the first stage of a
synchronizer and is accepted. Each miss is printed with one path from the
reset to the pin. The check also fails when Yosys fails, on a latch or a
cell it does not know, and when an image shows no reset or no memory write
port.

``python3 tests/reset_check.py`` runs the check on the designs in
``tests/cases/reset_check``:

.. list-table::
   :header-rows: 1

   * - Design
     - Expected result
   * - ``write_registered``, the reset passes a register of the write clock
       before the write logic
     - pass
   * - ``write_gated``, the reset is a term of the write address and the
       stored valid bit, as in the BX-indexed buffers
     - misses at ``WR_ADDR`` and ``WR_DATA`` only
   * - ``other_clock``, another clock takes the reset once through a
       synchronizer and once as a synchronous reset
     - one miss, at the synchronous reset
   * - a top module that does not exist
     - fail on the Yosys error

Both images pass. Before the BX-indexed buffers took the reset through
``wr_reset_seen`` and the core reset was synchronized on ``core_clk``, the
check found 104 misses in phi and 88 in theta: the write address and stored
valid bit of all 8 buffers, and the write enables of the grouping readout
and own-hit memories, the laterality list, the ghost filter payload, the
scheduler memories and, in phi, the matcher hit stores.

Grouping decode equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The match decode of ``sl_grouping`` is built from LUT4 cells under
``SYNTHESIS``, which no simulation runs, so the grouping checks
(``tb/unit/grouping_checks/run.sh``) prove it equal to the plain branch with
the Yosys equivalence passes and the Yosys simulation model of the cell. The
check fails unless every matched signal is proven, and a match LUT with
``INIT`` ``8888`` instead of ``8808`` leaves 96 of them unproven.

Arithmetic checks of the fits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The narrowed datapaths of the SL fit and the chamber refit depend on
bounds and cell functions that no case reaches at their limits. The unit
checks therefore prove or bound them on the RTL itself, reading the widths,
constants and cell functions from the RTL source and the coefficients from
the committed tables:

- The refit checks (``tb/unit/refit_checks/run.sh``) bound every residual
  and every adder-tree sum of the chamber refit over all 1,152 rows of the
  chamber coefficient table, for hit values within ``±(2^17 - 1)``. The
  size of every residual stays below 942,221 quarter counts, which 21 bits
  hold, and the check fails if any bound exceeds the width of its field.
- The refit checks also prove with a Yosys miter that the LUT and
  multiplexer cells of the 16-way and 32-way kill selections, taken under
  ``SYNTHESIS``, equal the indexed read that simulation runs.
- The fit checks (``tb/unit/fit_checks/run.sh``) prove every width and
  function of ``sl_carry_chain`` used by the laterality unit and the SL fit
  against its sum, as carry cells and as the simulation model. They also
  compare the narrowed t0 path, the slope rounding and saturation and the
  moved drift limits with the model's formulas, over every value of the
  21-bit time sum and of the 22-bit slope sum and every drift limit.

Every check failed on a planted input in a copy of the RTL or the table:

.. list-table::
   :header-rows: 1

   * - Planted input
     - Caught by
   * - LUT ``INIT`` of the 2-way step ``CAAC`` instead of ``CACA``
     - both selection proofs
   * - residual fields of 20 bits instead of 21
     - residual bound (942,221 against 524,287)
   * - slope pair sums of 31 bits instead of 32
     - sum bound (1,981,924,591 against 2^30)
   * - one t0 coefficient of row 30 raised by 2,000
     - residual bound (1,198,219 against 1,048,575)
   * - ``SELECT_MINUS`` of the laterality unit ``A694`` instead of ``A695``
     - carry-chain proofs, cells and model
   * - ``s5_vt`` of 13 bits instead of 14
     - t0 path, 90,070 of 262,144 near sums
   * - early drift limit moved by 32 instead of 33
     - drift limit of ``min(d)``, 513 inputs
