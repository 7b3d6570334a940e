Clocks, resets and recovery
---------------------------

Two PLLs make every clock of the design. ``PLL_BX`` takes the 40 MHz BX
clock from the lower-left PLL input pair and makes the core, time base and
link clocks. ``PLL_SYS`` takes the 125 MHz crystal on the upper-left PLL
input pin and makes the clocks that must survive a lost BX clock.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``bx_clk_p``
     - 40 MHz
     - pin AD1 (LLC PLL input, LVDS)
     - ``PLL_BX`` reference, supervisor frequency meter
   * - ``link_clk``
     - 240 MHz
     - ``PLL_BX`` CLKOP
     - left ECLKSYNCB, and the right one through ECLKBRIDGECS
   * - ``rx_eclk``, ``tx_eclk``
     - 240 MHz
     - bank 6 and bank 3 edge clocks
     - IDDRX2F, ODDRX2F
   * - ``rx_clk``, ``tx_clk``
     - 120 MHz
     - CLKDIVF /2 on the left and right edge
     - receivers, framers
   * - ``core_clk``
     - 80 MHz
     - ``PLL_BX`` CLKOS
     - trigger core
   * - ``bx_ref``
     - 40 MHz
     - ``PLL_BX`` CLKOS2
     - BX counter
   * - ``sys_clk``
     - 125 MHz
     - ``PLL_SYS`` CLKOP
     - supervisor, SDRAM, Ethernet transmit, register bus
   * - ``sdram_rd_clk``
     - 125 MHz, 126 degrees late
     - ``PLL_SYS`` CLKOS
     - SDRAM read capture
   * - ``eth_rx_clk``
     - 125 MHz
     - pin ``rgmii_rxc``
     - RGMII receive

PLL settings
~~~~~~~~~~~~

``PLL_BX`` runs its VCO at 480 MHz with internal feedback on CLKOP. All its
outputs are integer divisions of the VCO, and with each CPHASE at its
divider minus one they rise together once every 25 ns. Only CLKOP and CLKOS
of a corner PLL reach the edge clock multiplexers (the ECLK_L tile of the
device database), so the link clock must be on CLKOP.

.. list-table:: PLL parameters
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - Output, DIV, CPHASE, FPHASE
   * - ``PLL_BX``
     - 1
     - 6
     - INT_OP
     - CLKOP 2, 1, 0; CLKOS 6, 5, 0; CLKOS2 12, 11, 0
   * - ``PLL_SYS``
     - 1
     - 1
     - CLKOP
     - CLKOP 5, 4, 0; CLKOS 5, 5, 6

The phase of an output moves in steps of one eighth of a VCO period. For
``PLL_SYS`` at 625 MHz that is 0.2 ns, or 9 degrees of 125 MHz. The read
capture clock is 14 steps late (CPHASE one above zero degrees gives 8 steps,
FPHASE gives 6), which is 126 degrees or 2.8 ns. With CAS latency 3 the
capture edge then lies 10.8 ns after the launching edge, inside the
10.1 to 11.7 ns window of the SDRAM budget. 135 degrees would be the other
neighbour of the wanted 130 degrees, and we keep 126 because its margins to
the window are 0.7 ns and 0.9 ns.

nextpnr derives the frequency of every PLL, edge clock and divider output
from the constraints on ``bx_clk_p`` and ``xtal_clk``, so the LPF constrains
only the clock pins (``bx_clk_p``, ``xtal_clk`` and ``rgmii_rxc``).

BX time base
~~~~~~~~~~~~

One 12-bit counter (``bx_count``) counts on ``bx_ref``. Only the
``PLL_BX`` lock resets it: the counter and the phase finders of the three
domains below are held at zero while the PLL is unlocked, and no domain
reset reaches them.

Each of ``rx_clk`` and ``tx_clk`` samples a toggle of ``bx_ref`` on every
rising edge. ``core_clk`` takes the toggle and the count on its falling
edge, 6.25 ns from every ``bx_ref`` edge, because a rising core edge falls
on each ``bx_ref`` edge and would need the route to outlast the hold time.
In the core and tx domains the first rising edge that sees the toggle
change starts phase 0 of that domain's BX and loads the count into the
domain's copy (``core_bx``, ``tx_bx``). In the rx domain that
edge starts phase 1, and phase 0 starts one cycle before the next
``bx_ref`` edge with the count that edge will bring (``rx_bx``). The
receiver then assembles the word that holds the last bits of a pin BX one
cycle earlier, which the link-to-core buffer needs (see the links chapter's
section Why the read is safe). No domain counts BX on its own.

The core, rx and tx copies are kept several times over, because one register
that feeds every unit of the device puts a long route into each unit's
worst path (the first theta place and route lost 5.9 ns there). The core
has 26 identical copies of its phase and count, one per SL front pair,
ghost filter, chamber pair, back end and BX-indexed buffer, and the core
reset synchronizer has its last stage copied the same way. Each core copy
has its own toggle and count on ``bx_ref``, its own falling-edge capture
and its own compare, because the load enable that the compare forms has
half a core period (6.25 ns) to reach the copy. With one capture and
compare for every copy, that enable crossed the die and was the worst
``core_clk`` path of three of the four tenth theta routes (6.55 to 7.03 ns,
run record "Theta image, tenth place and route"). The tx domain
has one copy of its phase finder, count and reset per output group, and
each copy reads its own copy of the toggle and count on ``bx_ref``, so that
the 4.17 ns crossing stays short at the far edge of the device. The rx
domain has one copy of its phase finder and count per input group, built
in the same way with its own toggle and count on ``bx_ref``, and group 0's
copy also samples the pattern phase lead. Copies share their inputs and
are loaded on the same edge, so they never differ.
They carry the synthesis attribute ``keep``, which stops Yosys from merging
them back into one register.

With one rx copy, Yosys merged the phase decodes of the four aligners,
since they read the same register, and a LUT of group 0's aligner drove
the lane aligners of group 3 across the left edge. That was the worst
``rx_clk`` path of the fourth theta place and route (8.87 ns against
8.33 ns, run record "Theta image, fourth place and route"). The same run
had the ``bx_ref`` to ``rx_clk`` crossing 0.35 ns over its bound, from the
single toggle, which also fed the core's sampler, to the enables of the rx
count. Each rx toggle and count copy on ``bx_ref`` now feeds only its own
sampler and phase finder, so it can be placed beside its receiver. The
rx count register follows the ``bx_ref`` count on every rx edge and the rx
copy loads it in phase 2 alone, so the toggle reaches only its sampler and
the phase register. With a load enable that also tested the toggle, the
enable LUT was named after the pattern phase lead and kept in the
``rx_base`` region, and the eighth theta place and route took 4.37 ns on
the crossing from beside ``link_in0`` to ``rx_base`` and back. The routed
crossing check bounds every copy.

.. list-table:: BX phases
   :header-rows: 1

   * - Domain
     - Cycles per BX
     - Phase 0 starts
   * - core
     - 2
     - 12.5 ns after the ``bx_ref`` edge
   * - tx
     - 3
     - 4.17 ns after the ``bx_ref`` edge, once the divider check passes
   * - rx
     - 3
     - 4.17 ns before the ``bx_ref`` edge, once the divider check passes

The counter restarts at an arbitrary phase after every lock, while the
sender's 8-BX frame pattern runs on. Before the core is released the
supervisor therefore aligns the counter once. The rx domain holds
``frame_phase + RX_LATENCY - rx_bx`` modulo 8 of group 0, sampled in rx
phase 1, and on request the counter adds that lead plus group 0's offset to
its low three bits. From then on a frame of group 0 whose pattern phase plus
offset is ``n`` modulo 8 is presented in the rx BX whose count is ``n`` plus
``RX_LATENCY`` (3), so the receiver assigns it the count of the BX in which
its last bit reached the input pins. ``RX_LATENCY`` is the receiver's age of
a frame (see the links chapter's section Output timing). The offsets are held on ``sys_clk``, so a link reset leaves them.

The request (``align_request``) rises only once the core and framer resets
are asserted, because the alignment moves the count under them. They stay
in reset for 64 ``sys_clk`` cycles (20 BX, ``FLUSH_CYCLES``) after the
counter reports the alignment done. Both BX-indexed buffers write one slot
per BX whether or not their writer has data, so in that time every slot is
rewritten under the new count, and no slot written before the alignment
can match a BX count after it.

If group 0 does not align within 2 ms, the core and the framers are
released without the alignment and the supervisor reports
``count_aligned`` low. When group 0 aligns later, the supervisor goes from
``S_RUN`` to ``S_LATE_ALIGN``. It puts the core and the framers back in
reset, aligns the counter in the same way and releases them again, while
the receivers run on. The counter aligns only on a rising request, and the
request is low from the time-out until then. This late alignment happens
at most once per recovery and is not counted as a recovery.

Divider phase check
~~~~~~~~~~~~~~~~~~~

CLKDIVF can start on either of two edge clock edges, so ``rx_clk`` and
``tx_clk`` rise either together with ``bx_ref`` or 4.17 ns after it. We
want the second phase, where the ``bx_ref`` capture has 4.17 ns of setup and
hold margin. Every edge of the divided clocks lies on the 240 MHz grid, and
so does ``bx_ref``, so the check uses a mark that the core launches on its
falling edge in phase 0. That edge lies half a link period (2.08 ns) from
every edge of the divided clock. In the wanted phase the rising edge of the
divided clock sees the mark change before its falling edge does, and in the
other phase the falling edge sees it first. The result (``rx_div_ok``,
``tx_div_ok``) is decided correctly as long as the mark's clock-to-out and
route plus the skew between the edge clock and the primary clock stay below
2.08 ns. The routed crossing check bounds that sum.

After every start the supervisor stops the edge clock with ECLKSYNCB, resets
the divider, releases it, restarts the edge clock and reads the check 20 BX
later. An edge whose divider came up in the other phase goes round again.
Each attempt takes about 90 ``sys_clk`` cycles (0.7 us) and succeeds with
probability one half, so ten attempts (7 us) cover both edges with a
probability above 0.998.

Resets
~~~~~~

The rx, tx and ``sys_clk`` resets are asserted asynchronously and released
through two flip-flops in their own domain. The core reset is asserted and
released through two flip-flops of ``core_clk`` and then one register per
copy, three edges in all, because the core's memories take it as a term of
their write enable. Asserted at any moment, it could rise inside the setup
window of a write and leave a word with some LUT RAM slices written and
others not. The request is a ``sys_clk`` level of at least 16 cycles, which
spans more than two ``core_clk`` edges, so it is never missed.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Asserted by
     - Effect of this reset alone
   * - time base
     - ``PLL_BX`` unlocked
     - ``bx_count`` and the domains' BX copies clear. The supervisor holds
       every BX domain in reset and runs the recovery below.
   * - ``sys_clk`` domain
     - ``PLL_SYS`` unlocked, power-up
     - The supervisor restarts from the BX clock measurement, holds the rx,
       core and tx domains in reset and runs the whole recovery. The link
       offsets return to zero.
   * - rx (receivers, link gearing)
     - supervisor, recovery or register command
     - Every group realigns (eye scan, frame hunt, deskew). Frames are not
       accepted and their BX slots read as empty. The counter, its
       alignment and the offsets are kept, so the latency after realignment
       is unchanged.
   * - core
     - supervisor, recovery or register command
     - Items in the core are lost and the slots of their BX stay empty. The
       time base runs on, so the first hits after release leave exactly
       32 BX later.
   * - tx (framers, output gearing)
     - supervisor, recovery or register command
     - The outputs send all zero words, which fail CRC and frame checks
       downstream. After release they stay zero until the core-to-framer
       reader has loaded its first slot, so the first frame that leaves is
       at the time base's pattern phase.

A register command resets its domain for 16 ``sys_clk`` cycles and touches
no other domain.

A domain reset reaches the write port of a BX-indexed buffer only through
one register of the write clock (``wr_reset_seen``). The reset is asserted
at any moment, and without that register a reset edge inside the setup
window of a write could give the slot address and the stored valid bit
different values, so that one slot holds parts of two writes. In the first
cycle of a reset the buffer therefore still takes the write that the
writer presented before its reset. From the next edge on it accepts
nothing and marks the slot of its own BX empty, until one cycle after the
release. The writers' valid outputs (``valid`` of the receiver,
``slot_valid`` of the output scheduler) are registers cleared by the same
reset, so they are low in that cycle in any case.

Loss of the BX clock
~~~~~~~~~~~~~~~~~~~~

The supervisor divides the raw BX clock by eight and counts its edges on
``sys_clk`` over windows of 4,096 cycles (32.8 us, 327.7 edges nominal,
320 to 336 accepted). A gap of 32 ``sys_clk`` cycles without an edge marks
the clock lost at once. A window outside that range also marks the clock
lost, in every state. While the clock is lost the rx, core and tx domains
are held in reset, both edge clocks are stopped with ECLKSYNCB so the
outputs stop toggling, and the ``sys_clk`` domain keeps running.

When the clock returns the supervisor goes through these steps:

#. It waits for one good window.
#. It waits for ``PLL_BX`` to relock by itself. Only if lock does not come
   within 16 ms does it pulse the PLL reset for 1 ms and wait again.
#. It starts both dividers and repeats the phase check until both pass.
#. It releases the receivers and waits for group 0 to align.
#. It aligns the counter, then releases the core and the framers. After
   2 ms without group 0 it releases them unaligned and aligns them later
   (see `BX time base`_).

A lost lock at any step after the relock starts the sequence again.

.. list-table:: Recovery time budget
   :header-rows: 1

   * - Step
     - Time (ms)
   * - Loss detection (before the return)
     - 0.0003
   * - BX clock seen stable, up to two windows
     - 0.066
   * - ``PLL_BX`` relock, data sheet maximum
     - 15
   * - Divider start and phase check, ten attempts
     - 0.007
   * - Eye scan of all pairs in parallel (128 taps x 64 BX)
     - 0.2
   * - Frame bit hunt and deskew
     - 0.02
   * - Counter alignment and core refill
     - 0.002
   * - Total
     - 15.3
   * - Requirement
     - 10

The lock time is the maximum of tLOCK in the sysCLOCK PLL Timing table of
the "ECP5 and ECP5-5G Family Data Sheet" (section DC and Switching
Characteristics), taken as 15 ms. That figure is marked as assumed because
we could not read it from the current revision of the data sheet. The PLL
starts to lock as soon as its reference returns, so the window and the lock
overlap, and the other steps add about 0.3 ms. The sum exceeds the 10 ms of
the requirement by about 5.3 ms, and the requirement is therefore not
guaranteed by this design. Recovery meets 10 ms only when the PLL relocks
within about 9.7 ms. When the lock time-out fires, recovery takes at least
16 + 1 ms plus a second lock.

A holdover reference for ``PLL_BX`` (a third PLL on the crystal, behind a
glitch-free switch at the PLL input) would keep the VCO near 480 MHz during
the loss, but the switch back to the BX clock is still a phase step that
the PLL must track, and the data sheet gives no figure for that. It is not
built.

The simulation model of EHXPLLL takes its lock time from ``+pll_lock=typ``
(50 us, an assumed figure, because the data sheet gives none) or
``+pll_lock=max`` (15 ms), or ``+pll_lock_us=N``. With
``+pll_relock_needs_reset`` it does not relock after a loss until its reset
is pulsed, which exercises the time-out path.
