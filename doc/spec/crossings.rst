Clock crossings
---------------

Every signal that leaves one clock domain for another is listed below. The
``PLL_BX`` clocks (``bx_ref``, ``core_clk``, ``rx_clk``, ``tx_clk`` and the
edge clocks) share a rising edge every 25 ns, so the crossings between them
are related-clock paths with a fixed edge separation. ``sdram_rd_clk`` is a
shifted copy of ``sys_clk`` from ``PLL_SYS`` and is related to it in the
same way. All other crossings are asynchronous.

nextpnr times each clock domain on its own and its ``set_false_path`` has no
effect, so a related crossing is not checked by the router. Each one
therefore gets a bound on its routed path: the edge separation, less the
register setup time and the clock skew between the two trees, for the
longest path, and the register hold time plus skew for the shortest. The
crossing check reads the routed net delays and compares every listed path
with its bound.

.. list-table:: Related-clock crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Edge separation
   * - ``bx_ref``
     - ``core_clk``
     - BX toggle, count
     - toggle and count taken on the falling core edge, count loaded at
       the phase found
     - 6.25 ns either way
   * - ``bx_ref``
     - ``rx_clk``, ``tx_clk``
     - BX toggle, count
     - as above, after the divider phase check
     - 4.17 ns setup, 4.17 ns hold
   * - ``core_clk``
     - ``rx_clk``, ``tx_clk``
     - divider check mark
     - launched on the falling edge of core phase 0
     - 2.08 ns either way
   * - ``rx_clk``
     - ``core_clk``
     - link-to-core buffer, per group
     - BX-indexed buffer, no pointer crosses
     - 8.33 ns setup, 150 ns hold (see `BX-indexed buffers`_)
   * - ``core_clk``
     - ``tx_clk``
     - core-to-framer buffer, per group
     - BX-indexed buffer, no pointer crosses
     - 8.33 ns setup, 150 ns hold
   * - ``sdram_rd_clk``
     - ``sys_clk``
     - SDRAM read data
     - captured on ``sdram_rd_clk``, taken by the next ``sys_clk`` edge
     - 5.2 ns

The SDRAM read crossing is the tightest of the shell. ``sdram_rd_clk`` runs
126 degrees (2.8 ns) behind ``sys_clk``, so a word captured on it reaches the
next ``sys_clk`` edge 5.2 ns later. The whole path, from the capture
register's clock to output through the routing to the ``sys_clk`` register's
setup, plus the skew between the two trees, must fit in those 5.2 ns, and
the hold check uses the same path at its shortest. A bound of one
``sys_clk`` period (8 ns) would pass a route that corrupts the data, so the
check uses 5.2 ns.

.. list-table:: Asynchronous crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``rx_clk``
     - ``sys_clk``
     - spy data of one group
     - asynchronous FIFO with Gray pointers, reset on both sides together,
       the capture marked interrupted
   * - ``eth_rx_clk``
     - ``sys_clk``
     - received frames
     - asynchronous FIFO with Gray pointers
   * - ``sys_clk``
     - ``core_clk``, ``rx_clk``, ``tx_clk``
     - register bus
     - tagged request and acknowledge toggles with a ready level per domain
       (see the register bus section)
   * - ``core_clk``, ``rx_clk``, ``tx_clk``
     - ``sys_clk``
     - status levels and counters
     - two-flop synchronizers for levels, counters read through the register
       bus handshake
   * - ``sys_clk``
     - ``bx_ref`` domain
     - count alignment request and its done flag
     - level held until acknowledged, two-flop synchronizers both ways
   * - ``sys_clk``
     - ``rx_clk``, ``tx_clk``
     - domain resets
     - asserted asynchronously on every stage of a two-flop synchronizer in
       the domain, released through it. A BX-indexed buffer's write port
       sees the reset only through one more register of the write clock
   * - ``sys_clk``
     - ``core_clk``
     - core reset
     - two-flop synchronizer, both edges, then one register per copy
   * - ``sys_clk``
     - ``bx_clk_p``
     - BX clock divider reset
     - asserted asynchronously, released without a synchronizer, because
       only the divider's edges are counted
   * - ``bx_clk_p``
     - ``sys_clk``
     - BX clock divided by eight
     - edges counted through a three-flop synchronizer
   * - ``rx_clk``
     - ``bx_ref``
     - pattern phase lead of group 0
     - two-flop synchronizer (``lead_meta``, ``lead_sync``), static while
       the alignment is requested

Of these, the register bus, the spy FIFO, the Ethernet receive FIFO and the
status synchronizers are not built yet.

Routed crossing check
~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/routed_check.py RUN`` bounds hold and every crossing of a
routed image from its routed delays, because nextpnr reports neither. ``RUN``
is the folder that ``scripts/pnr.sh`` writes (``routed.json``,
``report.json`` and ``nextpnr.log``). The check prints a table of the hold
results per clock and one line per crossing, and ends with a verdict line.
It exits non-zero on any miss, and also on a missing or unreadable input, an
unknown clock or a combinational loop.

For a row marked asynchronous the check confirms the synchronizer at every
end point of the crossing. The first stage must be a register of the
destination clock whose data input comes straight from one register of the
source clock, through a LUT with a single input at most, and that no other
clock reaches. Its output must feed exactly one register of the destination
clock, the second stage, and nothing else. A row whose method asserts a
reset asynchronously also accepts the asynchronous reset pin of a reset
synchronizer stage (a register whose data is a constant, or the output of
the first stage of the same reset, which feeds only such stages). Where the
method says the release is not synchronized, any register with an
asynchronous reset is accepted. A FIFO row accepts paths through the
FIFO's LUT RAM. Any other end point is a miss, reported with its reason.

We take every delay from an SDF that nextpnr writes from the routed design.
If the run folder holds no ``routed.sdf``, the check loads ``routed.json``
into nextpnr again with ``--no-pack --no-place --no-route --sdf``, which
keeps the placement and every routed wire. Two comparisons with
``report.json`` tie the SDF to the run. Every routing step of nextpnr's
critical paths must match its SDF arc within 1 ps, and the latest arrival
that the check computes at every endpoint of the detailed net timings must
equal nextpnr's own within 2 ps, plus the carry figures below for a
reloaded SDF.

.. list-table:: Source of the delays
   :header-rows: 1

   * - Delay
     - Source
   * - Routing, every net arc
     - SDF ``INTERCONNECT``, minimum and maximum corner
   * - LUT, carry, FF clock to out, FF setup and hold, LUT RAM write
       setup and hold, EBR, multiplier
     - SDF ``IOPATH`` and ``SETUPHOLD``, which nextpnr takes from the
       Project Trellis timing database for speed grade 8
   * - LUT RAM write clock to read data (0.706 to 0.717 ns)
     - Project Trellis timing database, cell ``SDPRAME``, ``WCK`` to ``F``,
       read directly because nextpnr has no such arc
   * - IOLOGIC clock to out (0.5 ns) and setup (0.1 ns)
     - SDF, fixed figures of nextpnr, not characterized
   * - Clock insertion
     - SDF arcs of the clock nets back to the PLL, divider or pin, with
       zero delay on the global network

A path starts at the clock pin of a register, an EBR, a multiplier register,
an IOLOGIC cell or a LUT RAM write port, and ends at a data pin that has a
setup and hold check. Its arrival is the launch clock insertion plus the
clock to out plus the routed path, at the minimum corner for the shortest
path and the maximum corner for the longest. Rising and falling data take
the worse of their figures.

A write into a BX-indexed buffer reaches the reader as a path from the write
clock at the LUT RAM through ``WCK`` to ``F`` and the asynchronous read to
the reader's register. The write data and write address are launched on the
write clock and checked at the RAM's write port as ordinary paths of that
clock. The read address comes from the reader's own count, so its path
stays within the reader's clock.

Bounds
^^^^^^

For a path from a launch edge to a capture edge, with ``S`` the edge
separation for setup, ``H`` the separation for hold and ``u`` the clock
uncertainty below, the check requires

- longest arrival, less the capture clock insertion, at most
  ``S - t_setup - u``,
- shortest arrival, less the capture clock insertion, at least
  ``t_hold + u - H``.

``S`` and ``H`` come from the column Edge separation of the related-clock
table. A single figure is ``S``, with ``H`` zero, which takes the launch and
capture edges as coincident (the SDRAM read data). The ``bx_ref`` toggle and
count are taken on the falling core edge, which lies 6.25 ns from every
``bx_ref`` edge. A rising core edge falls on each ``bx_ref`` edge, and a
sample there held only while its route stayed above the hold time plus the
allowance (0.73 ns). The BX-indexed
buffers have 150 ns for hold, because a slot is not written again until at
least 150 ns after its capture (see `BX-indexed buffers`_).

The clock insertion is taken at the same corner for launch and capture, the
maximum for the longest path and the minimum for the shortest, so the
shared part of a clock route does not count as skew.

Within one clock only hold is checked, because nextpnr already checks
setup. ``H`` is zero, or half the period from the clocking chapter's clock
table for a path between opposite edges.

The two crossing tables are read as follows. A related row whose method
names a BX-indexed buffer covers the paths through LUT RAM, a row whose
method names the falling edge covers direct paths launched on the falling
edge, and every other related row covers direct paths from the rising edge.
An asynchronous row covers every path between its clocks, and in both
directions when its method says both ways. An asynchronous crossing gets no
delay bound, because its synchronizer absorbs the timing.

A crossing in the netlist that no row covers is a miss, and so is a row, or
a clock pair of a row, that the netlist does not show. The clock of a
register is named after the nets of its clock tree, from the pin back
through the global buffers to the PLL, divider or pin that drives it, and
must be a clock of the specification.

.. list-table:: Clock uncertainty
   :header-rows: 1

   * - Clocks
     - Allowance (ns)
   * - one clock
     - 0.30
   * - two outputs of one PLL
     - 0.50
   * - a PLL output and a divided edge clock
     - 1.00

nextpnr gives the global network no delay, so these allowances are the only
skew in the check. They are assumed figures, because we could not read a
clock skew or output phase figure from the current revision of the "ECP5
and ECP5-5G Family Data Sheet". The last one also covers the insertion of
ECLKSYNCB and CLKDIVF, which nothing in the flow models. With 1.00 ns the
divider check mark may spend only about 1.1 ns from the falling core edge to
the capture register, clock to out included. The clocking chapter's margin of
2.08 ns therefore holds for the skew plus that path, not for the skew alone.

Limits
^^^^^^

The check cannot see these:

- the real insertion and skew of the global network, the PLL output phase
  error and jitter, beyond the allowances above,
- the timing of pins and IOLOGIC cells, other than nextpnr's fixed figures,
- paths from sources without a clock (the PLL lock) and into clock control
  pins (PLL reset, CLKDIVF reset, ECLKSYNCB stop), which are not timed,
- the skew between the bits of an asynchronous crossing, which a Gray
  pointer will need once the FIFOs are built,
- which edge pairs a related crossing uses in practice. The check takes the
  separations of the table for every path of the crossing, so the mark
  captured on the falling edge of ``rx_clk`` or ``tx_clk`` is held to the
  2.08 ns of the rising edge.

An SDF written on reload differs from the one written by the routing run in
one respect. The second cell of a carry pair gets the figures of the first
(``FCI`` to ``FCO`` 50 to 56 ps instead of 0, ``FCI`` to ``F`` 0.179 to
0.328 ns instead of 0.207 to 0.293 ns). Both corners move outwards, so the
reloaded figures are the more pessimistic ones.

Testbench
^^^^^^^^^

``python3 tests/routed_check.py`` routes a small design with every crossing
of both tables (``tests/cases/crossings``) and runs the check on it against
this chapter with the clock uncertainty set to zero. With the assumed
allowances, the same-edge and divider mark paths of so small a design land
within tens of picoseconds of their bounds, which would make the result
depend on placement. The good design must pass, and each of these cases
must fail with exactly its own miss:

- an extra ``tx_clk`` to ``rx_clk`` path that no table lists,
- the core-to-framer separation cut to 3.00 ns,
- a hold allowance of 1.50 ns within one clock,
- an asynchronous row that the netlist does not show,
- a first stage of the pattern phase lead that also feeds the count logic,
  and a two-input LUT before the first stage of a register bus level, both
  planted in one more route of the design,
- a run folder without ``report.json``.

It also routes the BX counter on its own (``time_base_top``). That run
shows only some rows, so it fails on the absent ones, but its crossings
into and out of ``bx_ref`` must be listed and confirmed, and no other miss
may occur. The test takes about a minute and a half on two cores.
