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

Each unit is timed alone with ``scripts/ooc.sh`` (``synth_ecp5 -nowidelut``,
then ``nextpnr-ecp5 --out-of-context --placer static --freq 107``, seed 1 unless
stated). The LUT column is nextpnr's ``TRELLIS_COMB`` count, which includes
carry and distributed-RAM cells. The unit sections give the commands and
the history of each figure. Out of context the units keep their counters,
which the image trims while the register bus is missing.

.. list-table:: Out-of-context figures of the units as they stand
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - Fmax (MHz)
     - Per image (phi)
     - Customer estimate (phi)
   * - ``link_rx_logic`` (target 160 MHz)
     - 1,208
     - 1,232
     - 178.8
     - 4,832
     - 3,200
   * - ``sl_front_pair`` (two SLs)
     - 8,519
     - 6,442
     - 110.4
     - 34,076
     - 20,800
   * - ``sl_ghost_filter``
     - 2,383
     - 2,342
     - 128.3
     - 19,064
     - 9,600
   * - ``matcher``
     - 3,053
     - 2,069
     - 116.5
     - 12,212
     - 8,000 with the refit
   * - ``chamber_refit``
     - 2,462
     - 2,256
     - 113.7
     - 9,848
     -
   * - ``chamber_back_phi``
     - 3,314
     - 1,974
     - 113.7
     - 13,256
     - 4,800
   * - ``chamber_back_theta``
     - 2,574
     - 1,484
     - 114.2
     - (theta) 10,296
     -

The sum for the phi image is about 93,000 LUTs with the counters. The
image trims the counters and the carry outputs that nothing reads (see
below), and synthesizes to 78,356 logic cells and 61,805 FFs at commit
6fbdc96, 93.7% and 74% of the device (see the run records). It cannot be
placed yet. Every unit is still above the
customer's estimate, the SL front by the most.

nextpnr adds a feed-in cell of two LUTs to every carry chain that starts
from a constant carry, and a feed-out cell to every chain whose top carry
output is connected, even to a net that nothing reads. The flow
disconnects the unread ones (``scripts/trim_carry_outputs.py``), which
saved about 3,200 cells in the phi image, and maps the adders with chains
that need neither cell (see `Carry-chain map`_), which saves about 1,500
more. The out-of-context figures above were taken before both steps.

Pins
~~~~

The pin plan uses 147 pins for 110 ports: 40 for the four input groups and
2 for the BX clock in bank 6, 32 for the output groups in bank 3, 57 for the
SDRAM in banks 0 and 1, 15 for RGMII and the PHY in bank 4, and the crystal.
``doc/interface.rst`` lists every port.
