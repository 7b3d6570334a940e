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

Release checks
~~~~~~~~~~~~~~

A release is made from a clean checkout with ``make release``, which runs
``scripts/release.sh``. The script refuses a working tree with changes or
untracked files, runs each step below into ``build/release/<step>/`` and
collects the figures of every step in ``build/release/summary.txt``. It
exits non-zero if any step misses, and a step whose report is missing
counts as missed. ``scripts/release.sh --dry-run`` prints the commands
instead of running them. Each step also runs on its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Bar
   * - pins
     - ``python3 scripts/gen_lpf.py --check``
     - every port on its pin with its I/O standard, LPF and port table
       current
   * - four-state start-up
     - ``tb/fourstate/run.sh``
     - no output pin unknown in Icarus for 400 BX after the last domain
       reset ends, both images
   * - netlist smoke test
     - ``tb/netlist/run.sh``
     - the ``clean`` case of each image passes the top-level testbench on
       the synthesized netlist
   * - line coverage
     - ``scripts/coverage.sh``
     - 90% of the RTL lines, over every run of the top-level testbench
   * - rated input
     - ``tb/rates/write_case.py``, then ``tb/top/run.sh --case``
     - 40,000 BX with every SL of the link at one hit per BX (40 Mhits/s),
       every slot equal to the model's
   * - place and route
     - ``scripts/pnr.sh`` on four seeds of each image
     - every clock, hold and every listed crossing met and the bitstream
       packed on the first seed and on one other at least, all four
       reported

The four-state bench (``tb_fourstate``) runs ``dttp_top`` with the
primitive models of ``rtl/sim`` and sends the empty frames of rows 0 to 7
of the image's ``clean`` case, so that the receivers align and the
supervisor reaches its run state. Once every domain reset has been low for
16 cycles of its clock, every output pin must be 0 or 1 on each edge of
``tx_eclk`` and at every change. ``sdram_dq`` and ``phy_mdio`` are left
out because they are released (Z) until their units exist.

The netlist smoke test synthesizes each image with the map and carry
clean-up of the image build, writes the netlist with ``write_verilog`` and
runs it in Verilator under the top-level testbench, built with ``NETLIST``
defined. The LUT, FF, carry and LUT RAM cells come from the ECP5 models
that Yosys installs (``common_sim.vh``, ``ccu2c_sim.vh``), read from its
install folder. Yosys installs DP16KD only as a black box and no MULT18X18D
model, so the netlist takes ``tb/netlist/dp16kd_model.v`` (the modes that
Yosys's block RAM map produces) and the multiplier model of the DSP proofs.
The netlist keeps few internal names, so the bench takes the supervisor's
core reset request for ``running`` and counts a group as aligned once it has
delivered a frame. The receiver counters are trimmed away and are not
checked, only the ``case`` mode runs, and the group offsets stay at their
tie-off of 0.

Line coverage comes from the same runs as ``tb/top/run.sh`` with
``--coverage``, which builds the bench with Verilator's line coverage and
has every run write its own data file. ``verilator_coverage`` merges them,
and ``scripts/coverage_report.py`` gives the lines and hits of every file
of ``rtl/`` outside ``rtl/sim``. Verilator counts lines of procedural code
only. A file of instances and continuous assignments therefore has no
data and is listed so, while any other file without data is a miss. The
functions of ``crc4.v`` are called from continuous assignments and show no
hit although every frame passes through them. Branches under ``ifdef
SYNTHESIS`` are not compiled, so they are not counted. The equivalence
checks of the unit benches cover them.

The rated-input case is written by the model when the step runs and is not
committed. Muons at 0.05 per chamber per BX and noise offer 2 hits per BX
to every SL, so the sender fills every BX and drops about half the hits.
Few muons keep enough hits for a primitive at that load, so the run shows
the rate and the bit-exact slots, not the efficiency. Every SL must carry
at least 0.999 hits per BX over the run.

Place and route uses seeds ``SEED`` to ``SEED + 3`` (``SEED`` from make, 1
by default) and runs the eight layouts side by side. The seeds of one image
share the synthesis folder of ``pnr.sh``, so the first seed runs alone
until its nextpnr starts. nextpnr is reached through a wrapper that refuses
``--timing-allow-fail``, ``--lpf-allow-unconstrained``, ``--ignore-loops``,
``--ignore-rel-clk``, ``--no-tmdriv`` and a random seed, and keeps the
command line in the run folder. ``scripts/pnr.sh`` applies the shell
regions and each image's own regions (section Floorplan) and checks the
shell cells of every placement against their regions.
