Resource budget
---------------

The device has 83,640 LUT4s, 208 EBRs (DP16KD), 156 MULT18X18D multipliers,
four PLLs and 365 user pins in this package. The customer's estimate for the
phi image is 52,400 LUTs, 132 EBRs and 108 multipliers.

Block RAM and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Phi image
   :header-rows: 1

   * - Use
     - Count
     - EBR each
     - EBR
     - MULT each
     - MULT
   * - Laterality table, 2,048 x 16, one per SL pair
     - 4
     - 2
     - 8
     - 0
     - 0
   * - Chi-square gain and square table, 1,024 words, one per SL pair
     - 4
     - 1
     - 4
     - 0
     - 0
   * - SL fit C table, 256 rows x 108 bits
     - 8
     - 3
     - 24
     - 12
     - 96
   * - Laterality queue entry, 104 bits, and the entry's drift limits
     - 8
     - 4
     - 32
     - 0
     - 0
   * - Ghost filter payload, 32 x 96 bits
     - 8
     - 3
     - 24
     - 0
     - 0
   * - Matcher hit stores and hold record
     - 4
     - 8
     - 32
     - 0
     - 0
   * - Chamber C table, 1,152 folded rows as 2,304 half rows of 180 bits,
       one copy per chamber pair, true dual port at 1K x 18
     - 2
     - 30
     - 60
     - 0
     - 0
   * - Chamber refit, residual squares
     - 4
     - 2
     - 8
     - 12
     - 48
   * - Arctangent tables (position and slope), 512 x 36 each
     - 4
     - 2
     - 8
     - 2
     - 8
   * - Total
     -
     -
     - 200 of 208
     -
     - 152 of 156

The theta image has no matcher and refit, and its selection queues keep
their payload in EBR (six per group with the arctangent tables). It needs
116 EBRs and 104 multipliers. The synthesized images give exactly these
counts (see the run records). The link-to-core and core-to-framer buffers
are distributed RAM.

Moving storage from LUTs into EBR was the cheapest logic saving of the
third area round, so the EBR count is now well above the customer's
estimate of 132. The logic-cell round moved the SL entry's drift limits
from five DPR16X4 into a fourth EBR per SL, which leaves 8 EBRs in the phi
image for the spy buffer's FIFO.

Logic
~~~~~

Each unit is timed alone with ``scripts/ooc.sh`` (the image flow of
``scripts/ecp5_flow.sh``, then ``nextpnr-ecp5 --out-of-context --placer static
--freq 107``). The LUT column is nextpnr's ``TRELLIS_COMB`` count, which
includes carry cells (two each), the feed-in and feed-out cells of the carry
chains, and distributed RAM (six cells per DPR16X4). The figures are from the
logic-cell round, whose runs each unit's chapter records with its commands;
the two SL fronts were timed together on the committed RTL. Out of context
the units keep their counters, which the image trims while the register bus
is missing.

.. list-table:: Out-of-context figures of the units as they stand (RTL of commit 03f900e)
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - Fmax seeds 1 and 2 (MHz)
     - Per image (phi)
     - Customer estimate (phi)
   * - ``link_rx_logic`` (target 160 MHz)
     - 931
     - 1,710
     - 166.4, 175.5
     - 3,724
     - 3,200
   * - ``sl_front_pair`` (two SLs)
     - 7,474
     - 5,468
     - 112.9, 113.3
     - 29,896
     - 20,800
   * - ``sl_ghost_filter``
     - 2,348
     - 2,447
     - 143.6, 133.1
     - 18,784
     - 9,600
   * - ``matcher``
     - 2,520
     - 1,927
     - 112.0, 114.7
     - 10,080
     - 8,000 with the refit
   * - ``chamber_refit``
     - 1,998
     - 1,654
     - 110.8, 108.3
     - 7,992
     -
   * - ``chamber_back_phi``
     - 3,006
     - 1,913
     - 115.6, 117.9
     - 12,024
     - 4,800
   * - ``chamber_back_theta``
     - 2,470
     - 1,390
     - 116.8, 122.5
     - (theta) 9,880
     -

The two back-end rows are from the registered input answer (see the
section Chamber back end RTL), commit fce6267, on seeds 1
and 2, with the flow's enable folding (section FF control sets). It added
about 230 LUT4 to each back end. The other rows were timed at 03f900e
before the enable folding and were not timed again. The folding alone
moved the theta back end, at unchanged RTL, from 113.3 to 106.45 MHz on
seed 1, below the 107 MHz of the rule. The sum for the phi image
is about 82,500 LUTs with the counters. The phi
image of commit f696232 (every unit of the round but the link receiver)
packs to 71,203 logic cells and 60,983 FFs, 85.1% and 72.9% of the device,
against 80,610 and 61,839 for bbd6b4d. FFs were allowed to grow where they
replaced logic, because the image has about 22,000 FF sites free and the
logic cells are what the router runs short of (run record "Phi image, third
place-and-route round"). Every unit is still above the customer's estimate,
the ghost filter and the phi back end by the most.

nextpnr adds a feed-in cell of two LUTs to every carry chain that starts
from a constant carry, and a feed-out cell to every chain whose top carry
output is connected, even to a net that nothing reads. The flow
disconnects the unread ones (``scripts/trim_carry_outputs.py``), which
saved about 3,200 cells in the phi image. Our own map of the adders, with
chains that need neither cell, saved about 1,500 more but is out of the flow
for now (see `Carry-chain map`_). The out-of-context figures above include the
trimming and the reset folding and use Yosys's carry map.

Pins
~~~~

The pin plan uses 147 pins for 110 ports: 40 for the four input groups and
2 for the BX clock in bank 6, 32 for the output groups in bank 3, 57 for the
SDRAM in banks 0 and 1, 15 for RGMII and the PHY in bank 4, and the crystal.
``doc/interface.rst`` lists every port.
