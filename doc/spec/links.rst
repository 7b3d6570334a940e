Links
-----

Each input group has one receiver (``link_rx``) and each output group one
transmitter (``link_tx``). The receiver aligns itself after every reset and
every restart, without help from the host. It scans the eye of each pair,
hunts for the frame bit, deskews the five pairs and then deframes one frame
per BX. The transmitter frames one primitive slot per BX. BX-indexed buffers
(``bx_buffer``) carry the frames from ``rx_clk`` to ``core_clk`` and the
slots from ``core_clk`` to ``tx_clk``.

All link logic runs on ``rx_clk`` or ``tx_clk`` (120 MHz), three cycles per
BX. A domain's BX phase (0, 1, 2) and BX count come from the time base (see
the clocking chapter's section BX time base). Both clocks rise 4.17 ns after
every ``bx_ref`` edge and then every 8.33 ns. Tx phase 0 starts 4.17 ns after
the ``bx_ref`` edge of its BX, and rx phase 0 starts 4.17 ns before it, one
cycle earlier, so that the receiver has each frame in time for the core.
The receiver and transmitter never count BX on their own.

Receiver
~~~~~~~~

Every pair passes through a DELAYF and an IDDRX2F clocked by ``link_eclk``
(240 MHz) and ``rx_clk``. We take ``Q0`` as the earliest of the four bits of
a cycle. The receiver registers the four bits at every ``rx_clk`` edge, and
the registered bits of phases 0, 1 and 2 of a BX form that BX's 12-bit word,
bit 0 earliest.

The gearing cells deliver the four bits sampled before an ``rx_clk`` edge
during the cycle after it. With the sampling point in the eye, the delay
from the pin to the sampling edge lies between 0 and 2 bit periods, so the
bits that start on the pins in BX ``s`` are sampled from 2 bits after the
``bx_ref`` edge of ``s`` to 1 bit after the edge of ``s + 1``. That is
exactly the span of the word of rx BX ``s + 1``. A frame whose last bit
reaches the pins in BX ``s`` is therefore always complete in the word of rx
BX ``s + 1``, whatever the position of its frame bit.

.. list-table:: Receiver ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``rx_clk``, ``link_eclk``
     - 1
     - gearing and logic clocks
   * - ``rx_rst``
     - 1
     - synchronous reset of the receiver logic
   * - ``gear_rst``
     - 1
     - ``RST`` of the five IDDRX2F cells, sequenced by the clock supervisor
   * - ``rx_phase``, ``rx_bx``
     - 2, 12
     - BX phase and BX count of ``rx_clk``, the group's own copy
   * - ``bx_offset``
     - 3
     - programmed offset of the group (see `Frame to BX`_)
   * - ``pair_in``
     - 5
     - the five input pairs
   * - ``hit0``, ``hit1``
     - 24, 24
     - hits of the frame, ``0x3F8000`` when not valid or bad
   * - ``valid``
     - 1
     - the receiver is in RUN
   * - ``frame_phase``
     - 3
     - pattern phase of the frame
   * - ``frame_bx``
     - 12
     - BX count assigned to the frame
   * - ``crc_error``, ``pattern_error``
     - 1, 1
     - the frame failed its CRC, or a frame bit differs from the pattern
   * - ``state``
     - 3
     - state of the aligner
   * - ``eye_centre``, ``eye_width``
     - 5 × 7, 5 × 8
     - chosen tap and width of the widest stable window, per pair
   * - ``frame_position``
     - 5 × 4
     - bit position (0 to 11) of the frame bit in the word, per pair
   * - ``deskew``
     - 5 × 2
     - delay in BX applied to each pair
   * - ``crc_errors``, ``pattern_errors``, ``bad_frames``, ``restarts``
     - 16 each
     - saturating counters, cleared only by ``rx_rst``
   * - ``delay_limit``
     - 5
     - ``CFLAG`` of each DELAYF

Fields of several pairs are packed with pair ``p`` at ``[w*p+w-1:w*p]``.

States
^^^^^^

The state machine advances once per BX, at the edge that ends phase 1.

.. list-table:: Aligner states
   :header-rows: 1

   * - Code
     - State
     - Length
     - Action
   * - 0
     - LOAD
     - 1 BX
     - DELAYF ``LOADN`` low (tap 0), hunt and eye results cleared
   * - 1
     - SCAN
     - 128 × 75 BX
     - eye scan of all five pairs in parallel
   * - 2
     - CENTRE
     - 139 BX
     - restart if an eye is narrower than 16 taps, else ``LOADN`` and step
       each pair to its centre
   * - 3
     - HUNT
     - up to 1,023 BX
     - frame-bit hunt, restart on time-out
   * - 4
     - DESKEW
     - 4 BX
     - pair delays from the pattern phases, restart if a delay exceeds 2 BX
   * - 5
     - RUN
     - until restart
     - frames delivered and checked

Reset puts the receiver in LOAD. Every later entry to LOAD is a restart and
increments ``restarts``.

Eye scan
^^^^^^^^

The DELAYF has 128 taps (a 7-bit setting). ``LOADN`` low sets tap 0, and a
pulse on ``MOVE`` steps one tap, up when ``DIRECTION`` is 0. We take the step
as 25 ps, the value used by the vendor's simulation library, so the scan
covers 3.2 ns, or 1.54 bit periods at 480 Mb/s. That is enough for one whole
eye and both of its edges. The step is an assumed figure, to be confirmed
against the ECP5 and ECP5-5G High-Speed I/O Interface technical note and the
family data sheet.

The receiver drives ``MOVE`` high for one cycle (phase 1) in a BX that moves
the delay, and low for the other two. ``LOADN`` is low for the whole of a
LOAD BX and of the first CENTRE BX. ``DIRECTION`` is always 0.

Each tap takes 75 BX: one BX for the move, 10 BX to refill the word
history with samples taken at the new tap, and 64 BX of measurement. Tap 0
follows LOAD instead of a move. In every measured BX each of the 12 bit
positions of the word is compared with the same position 8 BX earlier. A
tap is stable when at least one position never changed over the 64 BX and
took both values. On an idle line and on a loaded line only the frame bit
does that, and it stops doing so when the sampling point sits on a bit
edge.

Each pair keeps the longest run of consecutive stable taps. The centre is
the run's first tap plus half its length, rounded down, and the width is
its length. A later run wins only if it is longer. With 25 ps steps a full
eye is about 83 taps less the jitter.

Alignment at the centre of the eye is guaranteed for up to 45 taps
(1.1 ns, 0.54 of a bit period) of peak-to-peak jitter at the sampling
point, an eye of at least 38 taps. The whole eye and both of its edges
then lie inside the 128 taps, and the partial eyes at the two ends are
shorter than it.

The positions are measured as their bits arrive, so the result of a tap is
complete in phase 2 of the BX before its last one. One scoring unit then
takes the pairs in turn, one per cycle. Pair ``k`` updates ``eye_centre``
and ``eye_width`` ``k - 3`` cycles after the edge that ends phase 2 of the
tap's last BX, so pair 0 three cycles before that edge and pair 4 one cycle
after it. Every pair is scored before the width check at the start of
CENTRE.

Frame-bit hunt
^^^^^^^^^^^^^^

Each pair tests one bit position at a time, starting at 0. The newest eight
words give the position's last eight bits. If they equal the pattern at
some phase ``n`` (bit ``n - i`` of ``FRAME_PATTERN`` in the word ``i`` BX
old), the position agrees for this BX. From the second agreement on, the
phase must have advanced by one. A position that fails moves the search to
the next position (11 wraps to 0). After 32 consecutive agreements the
pair's frame bit is found, and its phase then advances by one every BX. The
hunt is pipelined over the three phases of a BX and takes one step per BX,
so it ends within 11 + 32 BX on a clean line.

The frame of a pair starts at its frame bit and takes the next 11 bits,
which may lie in the following word. A frame bit at position 0 starts a
frame that lies wholly in one word.

Deskew
^^^^^^

Every pair extracts the newest complete frame once per BX, and the pairs
are compared by the pattern phase of the frame each extracts in the same BX.
The difference from pair 0 is taken modulo 8 as a value from -4 to 3. The
pair with the lowest value arrives last and gets no delay, and every other
pair is delayed by its difference from it. A delay above 2 BX restarts the
alignment. The pairs may therefore arrive up to 23 bits (47.9 ns) apart,
which covers the 0 to 23 bits of the verification cases.

Frame check
^^^^^^^^^^^

In RUN every deskewed frame is checked. The CRC-7 of ``{hit1, hit0}`` must
equal the ``crc7`` field, and all five frame bits must equal the pattern at
the receiver's own phase, which advances by one every BX from the phase
found in DESKEW. A frame that fails either check is bad. It is delivered
with both hits ``0x3F8000`` and ``valid`` high, its flags are set, and it
counts once in ``bad_frames`` and once in each counter whose check it
failed.

The receiver keeps the bad flags of the last 256 frames delivered in RUN,
the present one included. When they hold 16 bad frames the alignment
restarts, in the BX after the sixteenth bad frame is delivered, so that
frame is the last one with ``valid`` high. The window starts empty at each
entry to RUN. This is the rule of the model's receiver.

The window is a shift register of the 256 flags in FFs, with a count of
the bad ones among them. Every frame shifts its flag in, and the flag that
leaves is taken off the count.

Frame to BX
^^^^^^^^^^^

A frame is assigned to a BX by its pattern phase, not by the time it
arrives. In the BX ``m`` in which a frame is presented, its age is
``k = (m - frame_phase - bx_offset) mod 8`` and ``frame_bx = m - k``. The
low three bits of ``frame_bx`` always equal ``frame_phase + bx_offset``. A
change of one or two bit periods in arrival, such as a divider that started
on the other ECLK edge, moves the frame to another presenting BX but leaves
``frame_bx`` unchanged as long as ``k`` stays within its window.

The buffer to the core accepts ages 0 to 3 (see `BX-indexed buffers`_). A
frame whose last bit reaches the pins in BX ``s`` is presented in rx BX
``s + 3`` (see `Output timing`_), so the offset is programmed for age 3. The
frame is then assigned BX ``s``, which is its arrival BX in the interface
note's time base, and the 32-BX latency holds from pin to pin.

In other words, a group's offset is the number of BX from the pattern phase
of its frames to the BX in which their last bit reaches the pins, modulo 8.
The counter alignment makes this true for group 0 whatever its offset (see
the clocking chapter), so only the differences between the groups' offsets
matter. A group whose frames end one BX later than group 0's frames of the
same pattern phase, for example because of a longer cable or a pair skew
that pushes the last bit over a BX boundary, gets an offset one higher.

Output timing
^^^^^^^^^^^^^

A frame whose last bit is in the word of rx BX ``s + 1`` is extracted and
deskewed in phase 0 of rx BX ``s + 2``, checked in phase 1, and presented
during the three cycles of rx BX ``s + 3``. All frame outputs change
together at the edge that ends phase 2. A frame whose last bit reaches the
pins in BX ``s`` is thus presented from 4.17 ns before the ``bx_ref`` edge
of ``s + 3``, and its age is 3.

Reset
^^^^^

While ``rx_rst`` is high the state is LOAD, every DELAYF gets ``LOADN`` low
and ``MOVE`` low, ``valid`` and the flags are low, the hits are empty and all
counters are zero. The first BX after release is a LOAD BX. ``gear_rst`` is
separate because the IDDRX2F reset is part of the clock start-up sequence.

Transmitter
~~~~~~~~~~~

.. list-table:: Transmitter ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``tx_clk``, ``link_eclk``
     - 1
     - gearing and logic clocks
   * - ``tx_rst``
     - 1
     - synchronous reset of the framer
   * - ``gear_rst``
     - 1
     - ``RST`` of the four ODDRX2F cells
   * - ``tx_phase``
     - 2
     - BX phase of ``tx_clk``
   * - ``slot``
     - 40
     - primitive slot
   * - ``slot_phase``
     - 3
     - the slot's BX count modulo 8
   * - ``slot_valid``
     - 1
     - the slot is present; an absent slot is sent as an empty slot
   * - ``pair_out``
     - 4
     - the four output pairs

The framer builds the 48-bit frame of the output format from the slot
shown in phase 1, with frame bits ``FRAME_PATTERN[slot_phase]`` and the
CRC-4 of the slot (of zero when ``slot_valid`` is low). The slot must come
from a register. Each ODDRX2F registers ``D0`` to ``D3`` at the end of a
cycle and sends them from the end of the next, ``D0`` first. Bits 0 to 3
of each pair therefore go to the cell straight from the slot during phase
1, and bits 4 to 11 are registered at the end of phase 1 and go to the cell
during phase 2 (bits 4 to 7) and the next phase 0 (bits 8 to 11). Bits 0
to 3 hold no CRC bit. Bit 0 of the frame leaves the pin from the end of
phase 2, one cycle after the edge that ends phase 1.

While ``tx_rst`` is high the ODDRX2F inputs are zero, so the pairs send
zeros, which fail both the frame-bit check and the CRC-4. After release
they stay zero until the end of the first phase 0 (``started`` low). The
slot register ahead of the framer loads at the end of phase 0, so a frame
built in an earlier phase 1 would carry that register's reset value. The
first frame after release is the slot shown in the first phase 1 that
follows a phase 0.

BX-indexed buffers
~~~~~~~~~~~~~~~~~~

A buffer holds ``2^SLOT_BITS`` slots, each with a valid bit, the 12-bit BX
count of its data and ``WIDTH`` data bits. The data of BX ``n`` lives in slot
``n mod 2^SLOT_BITS``. Only data crosses between the clocks. Each side
addresses the memory from its own BX count, so no pointer crosses. The
memory is LUT RAM with its write port on the writer's clock and an
asynchronous read registered on the reader's clock.

.. list-table:: Buffer parameters
   :header-rows: 1

   * - Use
     - Writer
     - Reader
     - ``WIDTH``
     - ``SLOT_BITS``
     - ``READ_DELAY``
     - ``LATE_AGE``
   * - link to core, per group
     - ``rx_clk`` phase 0, data ``{hit1, hit0}`` at ``frame_bx``
     - ``core_clk`` phase 1
     - 48
     - 3
     - 2
     - 4
   * - core to framer, per group
     - ``core_clk`` phase 1, the slot of BX ``n`` in BX ``n - 2``
     - ``tx_clk`` phase 1
     - 40
     - 3
     - -1
     - -1

The core side of both buffers works on its phase 1, which the top level
gives the buffer as its phase 0. The link-to-core buffer then shows the
hits of arrival BX ``A`` in phase 0 of core BX ``A + 3``, the core's entry
cycle. The core-to-framer buffer takes the slot that the output scheduler
shows in phase 1 of BX ``n - 2``. Its reader and the framer run on the tx
phase rotated by one cycle, so the reader captures the slot at the end of
tx phase 1 of BX ``n - 1`` and the framer shows bits 0 to 3 to the ODDRX2F
cells during tx phase 2. The frame starts to leave the pins at the end of
tx phase 0 of BX ``n``, 12.5 ns after the ``bx_ref`` edge of ``n``, which is
BX ``stamp + 32`` of the interface note.

Write
^^^^^

The buffer writes exactly once per writer BX, at the edge that ends writer
phase 0. With ``wr_valid`` high and ``wr_reset_seen`` low it stores
``{1, wr_bx, wr_data}`` in the slot of ``wr_bx``. Otherwise it marks the
slot of the writer's own BX count ``wr_now`` empty. This clears a slot
within ``2^SLOT_BITS`` BX of a gap or a reset, so stale data is never read
as valid when the 12-bit count comes round 4,096 BX later. A write whose
age ``wr_now - wr_bx``, taken as a signed 12-bit number, is ``LATE_AGE`` or
more raises ``wr_late`` for one cycle.

``wr_reset_seen`` is ``wr_rst`` registered on ``wr_clk``, so a write
follows the reset one cycle late, on assertion and on release. The
clocking chapter's section Resets gives the reason and what this means in
the first cycle of a reset.

Read
^^^^

In reader BX ``m`` the buffer reads the slot of ``b = m - READ_DELAY`` and
registers it at the edge that ends reader phase 0. ``rd_bx`` is ``b``, and
``rd_valid`` is high when the slot is valid and holds BX count ``b``.
``rd_data`` is the slot's data and has a meaning only with ``rd_valid``.
While ``rd_rst`` is high ``rd_valid``, ``rd_bx`` and ``rd_data`` are zero.

Why the read is safe
^^^^^^^^^^^^^^^^^^^^

All ``PLL_BX`` clocks have a rising edge together every 25 ns. Core phase
0 starts 12.5 ns after the ``bx_ref`` edge of its BX, tx phase 0 4.17 ns
after it and rx phase 0 4.17 ns before it (see the clocking chapter's
section BX time base).

.. list-table:: Margin from slot write to slot capture
   :header-rows: 1

   * - Crossing
     - Latest write
     - Capture
     - Margin
   * - ``rx_clk`` to ``core_clk``
     - end of rx phase 0 of BX ``A + 3``, 4.17 ns after its edge
     - end of core phase 1 of BX ``A + 2``, 12.5 ns after the edge of
       BX ``A + 3``
     - 8.33 ns
   * - ``core_clk`` to ``tx_clk``
     - end of core phase 1 of BX ``n - 2``, 12.5 ns after the edge of
       BX ``n - 1``
     - end of tx phase 1 of BX ``n - 1``, 20.83 ns after that edge
     - 8.33 ns

The routed design must keep the path from the writer's clock through the
LUT-RAM write and the asynchronous read to ``rd_valid`` and ``rd_data``,
plus the skew between the two clock trees, below the margin less the
register setup time. Both margins equal one 120 MHz period, so the crossing
check must bound those nets by 8.33 ns less setup and skew, not by the
destination period alone. The path from the capture register through
the framer's bits 0 to 3 to the ODDRX2F inputs is an ordinary ``tx_clk``
path of one period. No minimum delay is needed, because a slot is not written again until BX
``n + 2^SLOT_BITS``, at least 150 ns after its capture for both uses.

The link-to-core margin cannot be larger. The word of rx BX ``A + 1`` is
complete at the end of its phase 2, 4.17 ns before the ``bx_ref`` edge of
``A + 2``. The receiver takes three cycles to extract, check and present
the frame, and the buffer writes it in the cycle after, so the write comes
no earlier, and the capture is the next core edge.

The receiver meets the write rule while its frame age stays within 0 to 3,
and a frame of age 4 raises ``wr_late``. The offset is programmed for age 3
(see `Frame to BX`_), so a frame can move earlier by up to three BX but not
later. The divider phase check keeps the sampling phase the same after
every restart, so a frame only moves if the sender or the cable does.

Recovery time
~~~~~~~~~~~~~

.. list-table:: Alignment time after reset or restart
   :header-rows: 1

   * - Step
     - BX
     - Time
   * - LOAD and eye scan (128 × 75 BX)
     - 9,600
     - 0.240 ms
   * - CENTRE (load, 127 moves, refill)
     - 139
     - 3.5 µs
   * - Hunt on a clean line (at most)
     - 43
     - 1.1 µs
   * - Deskew
     - 4
     - 0.1 µs
   * - Total
     - 9,786
     - 0.245 ms

The scan takes 0.24 ms rather than the 0.2 ms of 128 × 64 BX, because each
tap also needs one BX for the move and ten to refill the history. The hunt
and deskew take 1.2 µs against their allowance of 0.02 ms. The total stays
far inside the 10 ms recovery requirement. A hunt that times out adds 1,023
BX and a full new scan.

Out-of-context timing
~~~~~~~~~~~~~~~~~~~~~

The units were timed alone at 160 MHz, a third above their 120 MHz clock,
without the DELAYF, IDDRX2F and ODDRX2F cells, which are I/O cells and need
pads. The buffer has no register-to-register path of its own, so it was
timed inside a harness that registers its inputs in their own domains, with
both clocks at 160 MHz. Commands, for ``TOP`` and its sources::

    yosys -p "read_verilog -sv SOURCES; synth_ecp5 -nowidelut -top TOP -json TOP.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json TOP.json \
        --out-of-context --freq 160 --placer static --seed SEED

.. list-table:: Out-of-context results
   :header-rows: 1

   * - Unit
     - Fmax after routing
     - LUT4
     - FF
     - LUT-RAM cells
   * - ``link_rx_logic``, seeds 1, 2
     - 166.4, 175.5 MHz
     - 931
     - 1,710
     - 5
   * - ``link_tx_logic`` in a harness, seeds 1, 2
     - 330.5, 323.0 MHz
     - 79
     - 95
     - 0
   * - ``bx_buffer`` (48 bits, 8 slots) in a harness, seeds 1, 2, read clock
     - 179.3, 187.1 MHz
     - 147
     - 62
     - 15
   * - ``bx_buffer``, seeds 1, 2, write clock
     - 240.9, 239.9 MHz
     -
     -
     -

The framer drives bits 0 to 3 of each pair from its slot input without a
register, so it was timed between a register on every input and one on
every output, which stand for the buffer's capture register and the
ODDRX2F. The FF count includes those 63 harness registers. The buffer's
harness registers every input and output in its own domain in the same
way, with ``READ_DELAY`` 2 and ``LATE_AGE`` 4, and its FF count leaves the
harness registers out.

The first placement of ``link_rx_logic`` reached 78 MHz, with the deskew
arithmetic, the CRC-7 check and the frame-bit hunt each in a single cycle.
We now compute the deskew in registered steps during DESKEW. The CRC is
written as balanced parity trees and its syndrome is registered in phase 1
and tested in phase 2. The hunt uses all three phases of a BX.

.. list-table:: ``link_rx_logic`` before and after (seed 1)
   :header-rows: 1

   * - Change
     - Fmax
   * - first version
     - 78.5 MHz
   * - deskew in registered steps
     - 112.8 MHz
   * - CRC check in its own cycle
     - 116.9 MHz
   * - hunt spread over three phases
     - 137.0 MHz
   * - eye scoring registered
     - 132.3 MHz
   * - CRC as parity trees
     - 167.4 MHz (seed 2 at 159.7 MHz)
   * - syndrome registered
     - 168.7 MHz

The buffer's read side first reached 152 MHz, and 185 MHz once ``rd_data``
was no longer forced to zero with ``rd_valid`` low. nextpnr does not time
the path from the write clock to the read register, so that crossing is
covered only by the rule above and the crossing check.

Receiver size
~~~~~~~~~~~~~

The customer's estimate allows 3,200 LUTs for the four receivers, 800 per
group. The first receiver took 2,496 TRELLIS_COMB cells per group, and we
rebuilt its logic with the same behaviour at the ports:

- Each pair keeps a history of 23 nibbles instead of words. The eye scan
  measures the four positions of a nibble as it arrives, against the
  nibbles 8 BX and 1 BX older, and its state circulates through three
  groups. A position that never changed at lag 8 and changed at least once
  at lag 1 is stable, which over a contiguous span is the same as taking
  both values.
- One scoring unit serves the five pairs from a ring of run and best
  lengths. The centre of a run ending at ``tap`` is ``tap - floor(run/2)``,
  and a run is at least as long as the best one exactly when the two are
  equal.
- The hunt collects the eight-bit column of the next position during the
  BX before its step, from the cycle in which its nibble is the newest, so
  it selects one bit of a nibble instead of one of twelve. A position that
  has agreed is checked on its newest bit alone, because any seven
  consecutive pattern bits fix the phase.
- Frames are realigned to the frame bit one nibble at a time and written to
  a 16-entry LUT-RAM delay line per pair. Its registered read address folds
  the deskew delay and the nibble of the frame bit into one offset, so the
  three chunks of every pair's frame leave in the same three cycles.
- The bad-frame window keeps frame numbers as above, in two LUT-RAM cells
  instead of sixteen.
- The empty hit of a bad frame is the synchronous set or reset of the
  output registers, and ``frame_bx`` computes only the carry into its upper
  nine bits.

The figures are from Yosys ``stat`` after ``synth_ecp5 -nowidelut
-noflatten``, counting a CCU2C and a DPR16X4 as two cells, and, for the
first and last rows, from the out-of-context run above at seed 1::

    bash scripts/ooc.sh link_rx_logic OUT 160 rtl/link/link_rx_logic.v \
        rtl/link/link_lane.v

.. list-table:: ``link_rx_logic`` size, one group
   :header-rows: 1

   * - Change
     - Logic cells
     - TRELLIS_COMB
     - FF
     - Fmax (seed 1)
   * - first version
     - 2,334
     - 2,496
     - 1,588
     - 165.5 MHz
   * - nibble history, LUT-RAM delay line, window as frame numbers
     - 1,397
     -
     -
     -
   * - empty hit as set or reset, counters saturating on their carry
     - 1,333
     -
     -
     -
   * - CENTRE moves from one flag per pair
     - 1,290
     -
     -
     -
   * - window clears merged, ``frame_bx`` carry only
     - 1,255
     -
     -
     -
   * - one scoring unit for the five pairs
     - 1,140
     -
     -
     - 145.4 MHz
   * - read address of the delay line registered
     - 1,147
     - 1,208
     - 1,232
     - 178.8 MHz

At 1,208 TRELLIS_COMB cells per group the receiver was still over the
estimate, and the phi image was short of logic cells but not of FFs. We
therefore cut the logic further and let the FF count grow, again with the
same behaviour at the ports:

- The hunt counts agreements in a Johnson counter of 16 FFs per pair. Its
  first and last states are each told by two adjacent bits, so it needs no
  carry chain. Its clear takes ``agree`` from a register loaded in phase 1,
  which keeps the reset path short.
- The scan compares of ``step`` and the increment of ``tap`` are written
  as gates. Yosys would put them on short carry chains, each with a
  feed-in cell.
- The bad-frame window is a shift register of 256 flags. It replaces the
  two LUT-RAM cells, the 8-bit frame count and both pointers.
- The CRC-7 syndrome is summed over the three chunks as they leave the
  lanes, so one set of XOR trees over 20 bits serves all three. A chunk
  bit weighs x^4 more than the same bit of the chunk before, so the sum is
  multiplied by x^-4 at every chunk. After phase 1 it equals the syndrome
  of the whole frame.
- Each error counter counts its low four bits in gates. The upper twelve
  load a value plus one that is formed one bit per cycle in a 12-bit shift
  register after each load. They load at most once in 16 BX and the value
  is ready within 24 cycles. The carry out of the last bit marks an
  all-ones value for saturation.
- Pairs 0 and 1 share one column matcher, and so do pairs 2 and 3. Pair 0
  is matched at the end of phase 0 and pair 1 at the end of phase 1, from
  a copy of its column taken at the end of phase 0, because a column of
  nibble 0 is replaced there. Every hunt step still sees the match of the
  column collected in the BX before.

The figures are from the out-of-context run at seed 1. The CRC step was
only counted with Yosys ``stat`` (24 LUT4 fewer) and is merged with the
counters here.

.. list-table:: ``link_rx_logic`` logic cells, one group
   :header-rows: 1

   * - Change
     - TRELLIS_COMB
     - FF
     - Fmax (seed 1)
   * - before
     - 1,160
     - 1,232
     - 176.9 MHz
   * - Johnson hunt count, compares and ``tap`` as gates, window of flags
     - 1,023
     - 1,523
     - 171.2 MHz
   * - CRC-7 summed over chunks, counters with a serial upper part
     - 969
     - 1,690
     - 159.5 MHz
   * - hunt count cleared from a registered ``agree``
     - 964
     - 1,695
     - 185.7 MHz
   * - matchers shared by two pairs, end of scan step registered
     - 931
     - 1,710
     - 166.4 MHz

The third row missed 160 MHz on the path from ``state`` through
``hunt_ahead`` and ``agree`` to the reset of the hunt count::

    Info:      setup  0.29  6.27 Source lane[0].unit.lock_count_TRELLIS_FF_Q_12.LSR
    Info: 1.76 ns logic, 4.51 ns routing
    ERROR: Max frequency for clock 'rx_clk': 159.46 MHz (FAIL at 160.00 MHz)

The lanes now take the hunt step from ``state`` and the phase alone, and
``agree`` from its register. The shared matchers alone reached 159.1 MHz,
limited by the path from ``step`` through the end-of-scan compare to the
enables of ``eye_width``. That compare is now a register (``scan_last``)
set with the step. The last version reaches 175.5 MHz at seed 2, and the
four groups of the phi image shrink by about 920 cells.

The rest is measured by taking parts out of a scratch copy. Each pair
takes about 95 LUT4 and one LUT-RAM cell: 25 to collect the hunt column
(eight 4-to-1 multiplexers), 16 to measure the eye, 13 for the read
address of the delay line and 7 for the realigning multiplexer. Each of
the three matchers takes about 21. Outside the lanes, the deskew
arithmetic with the delays it feeds takes about 95 LUT4 and the CENTRE
moves about 45. The remaining carry chains are the ``step`` and
``frame_bx`` counts, the scoring unit's run length and centre, and the
window count. The receiver uses no EBR.

Buffer and framer size
~~~~~~~~~~~~~~~~~~~~~~

The image holds eight buffers and four framers. In the buffer, 61 of the
first version's LUT4 cells formed the word written to an empty slot, and
a second carry chain tested the late age. We changed three things, with
the same behaviour at the ports:

- A slot stores the valid bit, the BX count above the slot bits and the
  data as they come. The slot number holds the low BX bits of a valid
  entry, so only the upper nine bits are compared, and an empty slot is
  still marked by its valid bit alone.
- ``rd_data`` of an empty slot is zero through the synchronous reset of
  its register, which replaces the multiplexer on the write data.
- The signed age is compared with ``LATE_AGE`` bit by bit, which reduces
  to a few gates for a constant.

The framer took its CRC-4 and its frame over the slot masked with
``slot_valid``. It now takes the CRC over the slot as it comes and selects
the CRC of an empty slot when ``slot_valid`` is low. The slot bits of the
registered part of the frame are cleared by the synchronous reset of their
registers, so only the four direct bits of each pair keep a gate.

.. list-table:: Buffer and framer, in their harnesses, seed 1
   :header-rows: 1

   * - Change
     - LUT4
     - Fmax
   * - ``bx_buffer``, first version
     - 231
     - 178.5 MHz (read), 176.5 MHz (write)
   * - data written unmasked, empty data as reset, nine BX bits
     - 161
     - 201.9 MHz (read), 180.0 MHz (write)
   * - late age without a carry chain
     - 147
     - 179.3 MHz (read), 240.9 MHz (write)
   * - ``link_tx_logic``, first version
     - 106
     - 306.7 MHz
   * - CRC over the unmasked slot, slot bits cleared by reset
     - 79
     - 330.5 MHz

The LUT4 figures include no harness cells, since the harness holds
registers only. Of the buffer's 147 cells, 90 are its 15 LUT-RAM cells
and 24 the two 12-bit carry chains of the read BX and the write age. The
LUT-RAM cells hold 58 bits of 8 slots and use only half of their 16
words. A buffer of two words per slot would need a second write or read
per BX, and the crossing margins leave no cycle for it.

The core-to-framer buffer, with 40-bit slots, has 13 LUT-RAM cells. In
Yosys ``stat``, counting a CCU2C as two cells and a DPR16X4 as six, it
takes 125 cells against 137 for the link-to-core buffer. The four
framers and their buffers thus take about 820 of the 3,200 LUTs that the
customer's estimate gives the output framers, the spy buffer and the
SDRAM controller together.

Both benches of the buffer and the framer's bench pass, and so does the
full top-level run of both images. A planted fault that tests a negative
``LATE_AGE`` as a positive one made the slot buffer's bench fail, and a
framer that cleared the CRC bits of an empty slot, instead of sending the
CRC of an empty slot, made the framer's bench fail.

