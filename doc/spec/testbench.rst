Top-level testbench
-------------------

The top-level testbench (``tb_top``) drives the pins of ``dttp_top`` at bit
level and checks what leaves the output pins. It runs in Verilator with
timing and the behavioural models of the vendor primitives, so the PLLs,
edge clocks, dividers, delay lines and gearing cells all take part. The
bench knows the design only through its pins and a few status signals read
by hierarchical reference, because the register bus does not exist yet.

Stimulus
~~~~~~~~

The bench makes three free-running clocks, each with its own frequency
offset in ppm: the BX clock on ``bx_clk_p`` (40 MHz nominal), the crystal
on ``xtal_clk`` and ``rgmii_rxc`` (125 MHz nominal). Every edge is placed at
an absolute time computed from the clock's own period, so rounding never
accumulates and the clocks drift against each other at exactly the set
rate.

Each of the 20 input pairs has its own serializer. Bit ``i`` of the word of
BX ``k`` leaves at the BX edge of ``k`` plus ``i`` bit periods (a twelfth of
the BX period), plus the row phase, the pair's delay and a random jitter.
The words are those of ``link_g<g>.hex``, bit 0 first. Before row 0 and
after the last row the bench repeats rows 0 to 7, so the pattern phase on
the pins is always the BX index modulo 8. Row 0 is placed in the first BX
that is a multiple of 8 and at least 24 BX after the design is ready.

The bench programs each group's offset as the host would for its cable
(see the links chapter's section Frame to BX). It finds the delay of every
pair from the frame bits of the empty frames in rows 0 to 7: when bit
``pos`` of row ``r`` carries the frame bit of pattern phase ``r - L``, the
pair's frames start ``12 L + pos`` bits after their row's BX edge. With the
row phase and the pair's delay in ps this gives the BX in which the last
bit of a row's frame reaches the pins, and the group's arrival shift is the
largest over its pairs. The offset forced on ``group_offset`` is that shift
plus the group's field of ``+group_offset``. All cases but ``phi_deskew``
have a shift of 0 in every group. In ``phi_deskew`` the shifts are 1, 1, 2
and 1 BX.

The design is ready when the supervisor reports ``running``, every receiver
is in RUN and the bench's own output receiver is in frame on all four
groups.

Output checks
~~~~~~~~~~~~~

The output bit clock is locked to the BX clock, so the bench samples the 16
output pairs on its own grid of twelve samples per BX. It takes the phase
of that grid from the first 64 output transitions and samples half a bit
away from their mean. From then on every output transition closer than a
quarter bit to a sampling point is an error.

Each output group is received by the downstream receiver's rule. The bench
looks for the bit position whose bit 0 follows ``FRAME_PATTERN`` over
eight BX on all four pairs, and it locks after 16 consecutive agreements.
In frame, every frame is checked on every BX:

- the four frame bits must equal the pattern at the expected phase,
- the CRC-4 of the 40 slot bits must equal bits 43 to 40 of the payload,
- the frame's pattern phase must equal the BX count of its BX modulo 8,
  which is the BX index plus the extra offset of group 0 given with
  ``+group_offset`` (0 by default).

A frame belongs to the BX in which its first bit starts to leave the pins,
between two edges of the BX clock. The design starts every frame 12.5 ns
after an edge, so the rule has half a BX of margin either way. The frame of
group ``g`` in BX ``k`` carries the items whose newest input frame had its
last bit on the pins in BX ``k - 32``, which is input row ``k - 32`` less
the group's arrival shift. It is therefore compared with output row ``k``
less the shift. The pattern-phase check holds only if the BX count the
design gives an item is the BX index of its last input bit plus 32, and the
slot comparison holds only if the item leaves in that BX.

The bench also measures the latency directly. For every non-empty output
slot it looks for the same slot among the expected slots of the input rows
28 to 36 BX earlier, and reports how many slots it found at each distance.
Any slot found at a distance other than 32 BX is an error. It measures the
latency in time from the start of the BX of the last input bit to the
first bit of the output frame (32 BX plus 12.5 ns), and the spread of that
figure must stay below one bit.

Sixteen consecutive bad frames drop the lock, and the group hunts again.

First frames after a tx release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocking chapter has the framers resume at the time base's pattern
phase when ``tx_rst`` is released, and the downstream receiver counts every
frame bit off the pattern as an error. The lock rule above cannot see the
first frames, because the bench is in frame only 16 BX later at power-up
and the frames around a reset are excused in the disturbance modes. The
bench therefore logs every change of the output pins and notes each fall of
a group's ``tx_rst``. Once the group is in frame and 26 BX have passed, it
reads the 24 frame positions from the one that holds the release:

- every frame before the first one with a set bit must be all zero,
- the first such frame and the five after it must carry the four frame
  bits of the pattern at the phase of the BX count and a good CRC-4.

This covers the release at power-up, after every recovery and after every
tx reset command. A release that is never read back by the end of the run,
or fewer than four of them in a run, is an error. The bench reports how
many frame positions after the release the first frame came.

Whether a fault after a release shows depends on the ``tx_clk`` edge of the
release, so the ``tx_release`` mode repeats tx reset commands until group 0
has been released in every one of the 24 ``tx_clk`` cycles of 8 BX, told
apart by the rotated phase of the first cycle and ``tx_bx`` modulo 8. The
commands are 76 ``sys_clk`` cycles apart, which is 72.96 ``tx_clk``
cycles, so each release lands a little less than one ``tx_clk`` cycle later
in the 8-BX pattern than the one before and none is skipped. Without clock
offsets 25 commands reach all 24 cycles. The mode fails if 150 commands
leave a cycle out.

Slot comparison
~~~~~~~~~~~~~~~

The slot of row ``n`` of an output group is compared with row ``n`` of
``slot_g<g>.hex`` when the row's compare flag is 1. An empty expected slot
is compared like any other. The slot is compared even when the frame's
phase is wrong, so that a time-base fault and a core fault can be told
apart in the log. Every slot of the lead-in must be empty.

After the case the bench also checks:

- that every output row from 0 to the last was received in frame,
- the number of non-empty output slots per group against ``expect.hex``,
- the receivers' CRC errors, pattern errors, bad frames and restarts, as
  differences from a snapshot taken when row 0 reaches the pins. Restarts
  and errors during start-up are reported but not counted.

Invariants
~~~~~~~~~~

These hold in every mode, from start to end:

- ``bx_count`` steps by one on every ``bx_ref`` edge while ``PLL_BX`` is
  locked and the count is aligned.
- Once the count is aligned, ``bx_count`` sampled in the middle of a BX
  leads the pattern phase of the row sent in that BX by group 0's extra
  offset, modulo 8. Group 0's programmed offset holds its arrival shift
  too, so this is the same rule as in the interface note.
- While ``rx_rst`` is high no receiver delivers a valid frame, while
  ``core_rst`` is high no hit is offered to the core, and while ``tx_rst``
  is high all output pairs are low. Each check starts three cycles into the
  reset, because registered outputs keep their value for one edge and are
  random at power-up.
- No output is unknown once the supervisor runs. Verilator has two states,
  so this check cannot fail there. Instead, every run starts with all
  registers random (``--x-initial unique``, ``+verilator+rand+reset+2``)
  and its own seed, so a register that depends on its power-up value shows
  up as a mismatch.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Stimulus
     - Checks
   * - ``case``
     - one pass of the case
     - everything above
   * - ``reset_rx``
     - the case in a loop, a one-cycle rx reset command in mid-traffic
     - no valid frame in the first rx cycle after release, all groups
       realign, only the rx domain is reset, no frame error on the outputs,
       latency and count lead unchanged, slots compared again after
       recovery
   * - ``reset_core``
     - as above, core reset command
     - only the core domain is reset, the cycles until the first hits are
       offered are reported, no frame error on the outputs, slots compared
       again after recovery
   * - ``reset_tx``
     - as above, tx reset command
     - only the tx domain is reset, the outputs go low and fail their
       checks for at most 2 BX after release, then the next frame is
       correct
   * - ``tx_release``
     - as above, tx reset commands repeated until group 0 was released in
       every ``tx_clk`` cycle of 8 BX
     - as ``reset_tx``, and every release was reached
   * - ``reset_sys``
     - the crystal stops for 2 µs, so ``PLL_SYS`` loses lock
     - the ``sys_clk`` domain is reset, the rx, core and tx domains are
       reset by the supervisor, ``PLL_BX`` keeps its lock, the design
       returns to the same latency
   * - ``bx_loss``
     - the BX clock and the input data stop for 20 µs
     - no output transition during the loss, ``sys_clk`` keeps running, the
       supervisor reports the clock lost, the design returns to the same
       latency, recovery time below 10 ms

The register commands do not exist yet, so the bench forces the
supervisor's command inputs for one ``sys_clk`` cycle. A forced tie-off is
forced back to 0 rather than released, because Verilator does not restore
a constant driver on release.

In the disturbance modes, frame and phase errors are excused from the BX
before the disturbance, whose frame is still on the pins when it starts, to
40 BX after recovery (2 BX after the last release for ``reset_tx`` and
``tx_release``).
They are never excused in ``reset_rx`` and ``reset_core``, because the
framers keep running. Slots whose arrival lies from 40 BX before the
disturbance to 24 BX after recovery are not compared, since a muon's hits
span 24 BX. The run ends one full pass plus 96 BX after recovery, and at
least one slot must have been compared after recovery. Recovery is the
first BX in which the supervisor runs and every receiver is in RUN. For
``bx_loss`` the bench prints the recovery time from the clock's return.

Running it
~~~~~~~~~~

``tb/top/run.sh`` builds one binary per image into ``build/top/<image>/``
and runs in parallel (four at a time):

- every case of the image in ``tests/cases/``,
- the six disturbance modes on the image's ``clean`` case,
- two self-test cases made from rows 0 to 7 of the ``clean`` case: an
  all-empty case that must pass, and the same case with one planted
  expected slot that must fail with exactly one mismatch.

It prints one line per run and exits non-zero if any run fails or cannot
run. The bench builds with its own DELAYF model (``tb/top/DELAYF.v``) in
place of the one among the primitive models. Verilator runs the
intra-assignment delay of that model (``Z <= #d A``) as a wait inside the
process, so every input edge that comes during the wait is lost. Once the
chosen tap delays a line by more than one bit (tap 84 and up at 480 Mb/s),
the receiver sees a garbled line. The empty frames of the lead-in still
repeat every 8 BX through that model, so the eye scan took such a tap as
stable, and the runs with pair skew and jitter chose it for some pairs and
restarted on CRC errors. The bench's model sends every edge on in its own
process. Icarus runs the original model correctly, so the unit testbenches
keep it. ``--quick`` runs only the two ``clean`` cases, ``--only NAME`` the runs
whose name contains ``NAME``, and ``--override FILE`` builds with ``FILE``
in place of the source of the same name. The stub core is left out once
``rtl/core/dttp_core.v`` exists.

Every run takes its clock offsets, jitter and pair skew from fixed lists by
its index, so a run is reproducible from its line.

.. list-table:: Bench options
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``+case=DIR``
     - none
     - case directory
   * - ``+mode=NAME``
     - ``case``
     - mode from the table above
   * - ``+bx_ppm=N``, ``+xtal_ppm=N``, ``+rxc_ppm=N``
     - 0
     - frequency offsets, positive is faster
   * - ``+in_phase_ps=N``
     - 0
     - first bit of a row after its BX edge
   * - ``+pair_skew_ps=S``
     - 0
     - pair ``5g+p`` delayed by ``(5g+p)·S`` modulo one bit
   * - ``+delay_g<g>p<p>=N``
     - 0
     - delay of one pair in ps
   * - ``+jitter_ps=N``
     - 0
     - peak-to-peak uniform jitter of every input bit edge
   * - ``+group_offset=HEX``
     - 0
     - added to the cable offsets forced on the top's ``group_offset``
       (group ``g`` on bits ``3g+2:3g``)
   * - ``+loss_us=N``, ``+xtal_stop_ns=N``
     - 20, 2000
     - length of the BX clock loss and of the crystal stop
   * - ``+timeout_us=N``
     - 3000
     - simulated time limit
   * - ``+pll_lock=typ|max``, ``+pll_lock_us=N``
     - ``typ``
     - lock time of the PLL model

The last line of every run is the verdict with the number of slots
compared, mismatches, frame errors, latency errors and other errors. The
bench exits with 1 on any error, a time-out, or when nothing was compared.

What it does not check
~~~~~~~~~~~~~~~~~~~~~~

- The SDRAM, Ethernet and register bus. Their outputs are only checked to
  be held inactive on every ``xtal_clk`` edge (SDRAM deselected with its
  clock low and ``dqm`` high, PHY in reset, transmit idle, MDC low), and
  ``rgmii_rxc`` is driven but not used.
- That the Ethernet side keeps reporting during a BX clock loss. Only
  ``sys_clk`` and the supervisor's lost-clock report are checked.
- The recovery time with the data sheet's maximum lock time (15 ms). Runs
  use the model's typical figure (50 µs). ``+pll_lock=max`` works but takes
  several minutes per run, and its expected result is a failure because
  the recovery budget is above 10 ms.
- Unknown values in four-state simulation, as explained above.
- Exactly which core cycle receives the first hit after a core reset. The
  bench reports it, and the slots after recovery show whether those hits
  were handled.
- Extra group offsets. The counter alignment sets the frame age of group 0
  to ``RX_LATENCY`` whatever its offset, so an extra offset on group 0
  alone only moves the count. An extra offset on another group moves its
  stamps, and the bench then expects its outputs that many BX later, which
  the design can only do for 0 to 3 BX. No run uses ``+group_offset``.
- A row phase (``+in_phase_ps``) that moves a frame's last bit into
  another BX. The bench programs the offsets for it, but no run uses it.
- The eye scan without jitter. With ideal edges every tap looks stable, so
  runs without jitter only show that the receiver works at its chosen
  tap. The runs with jitter (40 and 60 ps) exercise the eye edges.
