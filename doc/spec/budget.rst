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
   * - Laterality queue entry, 104 bits
     - 8
     - 3
     - 24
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
     - 192 of 208
     -
     - 152 of 156

The theta image has no matcher and refit, and its selection queues keep
their payload in EBR (six per group with the arctangent tables). It needs
108 EBRs and 104 multipliers. The synthesized images give exactly these
counts (see the run records). The link-to-core and core-to-framer buffers
are distributed RAM.

Moving storage from LUTs into EBR was the cheapest logic saving of the
third area round, so the EBR count is now well above the customer's
estimate of 132. The 16 EBRs left in the phi image are the margin for the
spy buffer's FIFO.

Logic
~~~~~

Each unit is timed alone with ``scripts/ooc.sh`` (the image flow of
``scripts/ecp5_flow.sh``, then ``nextpnr-ecp5 --out-of-context --placer static
--freq 107``, seed 1 unless stated). The LUT column is nextpnr's
``TRELLIS_COMB`` count, which includes carry and distributed-RAM cells. The
unit sections give the commands and the history of each figure; the table
holds a newer run of each unit than their last rows, with the flow of commit
04d5a58 (run record "Units out of context with the image flow"). Out of context the units keep their counters,
which the image trims while the register bus is missing.

.. list-table:: Out-of-context figures of the units as they stand (RTL of commit bbd6b4d, flow of 04d5a58)
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - Fmax (MHz)
     - Per image (phi)
     - Customer estimate (phi)
   * - ``link_rx_logic`` (target 160 MHz)
     - 1,160
     - 1,232
     - 176.9
     - 4,640
     - 3,200
   * - ``sl_front_pair`` (two SLs)
     - 8,237
     - 5,748
     - 111.6
     - 32,948
     - 20,800
   * - ``sl_ghost_filter``
     - 2,444
     - 2,342
     - 125.7
     - 19,552
     - 9,600
   * - ``matcher``
     - 2,968
     - 2,069
     - 118.2
     - 11,872
     - 8,000 with the refit
   * - ``chamber_refit``
     - 2,363
     - 1,692
     - 115.6
     - 9,452
     -
   * - ``chamber_back_phi``
     - 3,241
     - 1,900
     - 110.8
     - 12,964
     - 4,800
   * - ``chamber_back_theta``
     - 2,518
     - 1,410
     - 115.0
     - (theta) 10,072
     -

The sum for the phi image is about 91,000 LUTs with the counters. The
image trims the counters and the carry outputs that nothing reads (see
below), and synthesized to 78,356 logic cells and 61,805 FFs at commit
6fbdc96, 93.7% and 74% of the device. With the reset folding (see `FF
control sets`_) and Yosys's own carry map the image of commit bbd6b4d packs
to 80,610 logic cells and 61,839 FFs (96.4% and 74%). It places but does not
route yet (see the run records). Every unit is still above the customer's
estimate, the SL front by the most.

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
