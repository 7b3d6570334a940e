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

.. list-table:: Out-of-context figures of the units as they stand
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
     - 2,416
     - 1,927
     - 114.1, 114.7
     - 9,664
     - 8,000 with the refit
   * - ``chamber_refit``
     - 1,971
     - 1,654
     - 116.0, 116.7
     - 7,884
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

The matcher and refit rows are from their fourth area round, with the
present flow (section Matcher and refit RTL), which cut 104 cells from each
matcher and 27 from each refit without a change at their ports.
The two back-end rows are from the registered input answer (see the
section Chamber back end RTL), commit fce6267, on seeds 1
and 2, with the flow's enable folding (section FF control sets). It added
about 230 LUT4 to each back end. The link, SL front and ghost filter rows
were timed at 03f900e before the enable folding and were not timed again. The folding alone
moved the theta back end, at unchanged RTL, from 113.3 to 106.45 MHz on
seed 1, below the 107 MHz of the rule. The sum for the phi image
is about 82,000 LUTs with the counters. The phi
image of commit f696232 (every unit of the round but the link receiver)
packs to 71,203 logic cells and 60,983 FFs, 85.1% and 72.9% of the device,
against 80,610 and 61,839 for bbd6b4d. FFs were allowed to grow where they
replaced logic, because the image has about 22,000 FF sites free and the
logic cells are what the router runs short of (run record "Phi image, third
place-and-route round"). Every unit is still above the customer's estimate,
the ghost filter and the phi back end by the most. Since fce6267 the
scheduler keeps a runner-up per entry and asks about the held items, and
the phi scheduler takes its late-kill answers and dead readings from the
chamber filter's replay. The theta back end took 3,632 LUT4 out of context
at 4c1aeab (section Chamber back end RTL), and the phi back end with the
replay 5,717 LUT4 at 49caa6c, with 115.17, 115.21 and 117.79 MHz on seeds
1 to 3 (run record "Back ends out of context, chamber filter replay").
With the matcher and refit cuts of the fourth round (section Matcher and
refit RTL), the images of 82a5670, before the replay, packed to 82,479
logic cells in phi (98.6%) and 56,783 in theta (67.9%) (run records "Phi
image, seventh place and route" and "Theta image, tenth place and
route"). The phi image of 1fe1eb9, with the replay, packs to 81,580 logic
cells (97.5%) and 65,425 FFs.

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

Floorplan
~~~~~~~~~

We define fixed shell regions, the same in both images.
``constraints/floorplan_shell.py`` creates them before placement (nextpnr
``--pre-place``) and constrains each shell cell to its region, and
``scripts/pnr.sh`` runs it for both images, followed by the image's own
regions. Each input group's region is beside its pins on the left edge and
each output group's beside its pins on the right edge. The time base and the
supervisor are in the middle of the die, where the BX count reaches the
copies on both edges and in the core alike. Coordinates are nextpnr tiles,
column x and row y from the top left, inclusive. Logic tiles span columns 2
to 124 and rows 2 to 93, less the EBR and multiplier rows 10, 22, 34, 46,
58, 70 and 82.

.. list-table:: Shell regions (logic cells of the phi image; theta differs by a few)
   :header-rows: 1

   * - Region
     - Tiles
     - Contents
     - LUT4
     - FF
     - RAMW
     - Fullest type
   * - ``link_in0`` to ``link_in3``
     - (2,50)-(30,60), (2,61)-(30,71), (2,72)-(30,82), (2,83)-(30,93)
     - ``input_group[g]`` (``receiver``, ``link_to_core``), the group's rx
       count and link-to-core count copies of ``time_base``, the group's
       reset copies
     - 1,024
     - 1,564
     - 20
     - FF 67% (61% in ``link_in3``)
   * - ``rx_base``
     - (2,47)-(4,49)
     - rx divider check with its core mark, pattern phase lead, rx reset
       synchronizers
     - 8
     - 15
     - 0
     - FF 21%
   * - ``link_out0`` to ``link_out3``
     - (122,47)-(124,57), (122,59)-(124,69), (122,71)-(124,81),
       (122,83)-(124,93)
     - ``output_group[g]`` (``core_to_link``, ``framer``), the group's tx
       count copy
     - 195
     - 117
     - 13
     - LUT 74%
   * - ``tx_base``
     - (122,43)-(124,45)
     - tx divider check with its core mark, tx reset synchronizers
     - 2
     - 9
     - 0
     - FF 12%
   * - ``clocking``
     - (58,42)-(65,49)
     - ``time_base`` counter and alignment, ``supervision``, system and
       core reset synchronizers, PLL lock inputs
     - 298
     - 118
     - 0
     - LUT 67%
   * - ``sdram``
     - (35,2)-(64,23)
     - reserved for the spy buffer and SDRAM controller
     - none yet
     -
     -
     -
   * - ``ethernet``
     - (88,77)-(117,93)
     - reserved for the Ethernet port and the register bus
     - none yet
     -
     -
     -

The clock primitives are fixed to one site each: ``PLL_BX`` at (2,94),
``PLL_SYS`` at (1,4), the left edge clock, its buffer and divider, the
bridge and the bridged edge clock at column 0, rows 46 and 47, and the right
edge buffer and divider at column 126, rows 46 and 47. These are the sites
the placer chose without constraints. The packer puts the global buffers
(DCCA) at the same sites in both images.

The shell regions hold shell cells only, and every other logic cell is
constrained to the rest of the die. Both placers legalise the largest
clusters first and rip up only single cells, so core LUT and FF pairs that
settle in a shell region would leave its own cells no site. The unused
sites of the shell regions are therefore lost to the core: 5,976 LUT4
sites, 7.1% of the device. The theta core fills about 70% of the LUT4
sites left to it. The phi core of 974d6d6 (about 73,800 LUT4) does not fit
the 72,480 sites left to it, so the phi image needs its core let into the
unused shell sites or a smaller core.

A logic tile holds 8 LUT4, 8 FFs and one distributed-RAM write port. Its
eight FFs share one clock and one LSR signal, with one inversion and one
reset mode, so FFs that differ in any of these (an FF control set) never
share a tile. Three limits hold in every region, and the floorplan script
stops the run when one is broken:

- no type fills more than 80% of its sites;
- the tiles that the FFs need, one control set per tile and eight FFs to
  a tile, are at most 80% of the region's tiles;
- those tiles and the tiles with a LUT RAM write port together are at
  most the region's tiles.

A region that breaks the second or third limit has no legal placement,
whatever its fill. The third was added when each core count copy got its
own ``bx_ref`` count and falling-edge capture. The output regions then
needed 23 FF tiles beside 13 LUT RAM tiles of 33, below the second limit,
and none of three theta seeds left strict legalisation in 18 minutes. With
19 FF tiles, as before, every seed legalised. The static placer's strict legaliser then never ends, because it
has no limit on the attempts for one cell. The regions are sized close to
these limits to keep the loss to the core small:

- An input group has 1,564 FFs in 20 control sets, which need 201 tiles,
  69% of its 290. Out of context ``link_rx_logic`` has 1,710 FFs with the
  status counters, which the images trim while the register bus is
  missing. With the buffer and the copies that is about 1,810 FFs, 78% of
  the region's FF sites.
- An output group needs 195 LUT4 and 13 write ports, and gets 33 tiles.
  Its FFs need 19 of them, so it has no room for the core count copy of
  its group, which the placer puts beside the region.
- ``rx_base`` and ``tx_base`` hold only the divider checks and the rx and
  tx reset synchronizers, with 15 and 9 FFs in five control sets each.
  They get 9 tiles each. The core mark of the divider check may spend
  only about 1.1 ns on its way to the rx or tx sampler (section Clock
  crossings), so mark and samplers must stay within a tile or two.
- ``clocking`` has 298 LUT4 in 448 sites.
- The reserved regions are sized from the customer's estimates, which are
  assumed figures. The spy buffer and SDRAM controller get the 3,200 LUTs
  of the output framers, spy buffer and SDRAM controller less the 780 LUTs
  of the four output groups, about 2,400 LUTs. Their 600 tiles (4,800 LUTs)
  include 14 EBR sites of row 22 for the 8 EBRs of the spy FIFO. The
  Ethernet port and the register bus get the 2,800 LUTs of Ethernet,
  register bus, clock and link supervisor less the 300 LUTs of
  ``clocking``, about 2,500 LUTs, in 480 tiles (3,840 LUTs). Until their
  units exist, core logic may use them.

A cell belongs to the unit of the source file that Yosys recorded for it
(``rtl/core`` is the core, ``rtl/shell``, ``rtl/link`` and the top level
are the shell), and otherwise to the unit its name gives. Yosys names a
LUT or FF after the net it drives, so a cell at a unit's output can carry
the name of the next unit. A shell cell whose name does not place it
takes the region that most of its neighbours have, over nets of at most
64 loads. Every name rule of the script must match at least one cell.

Two kinds of shell cell are left out of the shell regions:

- The copies of the core reset and of the BX count that feed the trigger
  core (112 FFs in theta, 128 in phi). The placer puts each beside the
  units it feeds. From one fixed region they would add a long route to
  every unit's worst path, which is what the copies exist to avoid
  (section Clocks, resets and recovery).
- A LUT that drives the D input of an FF in another region (27 LUTs in
  theta, shell and core together). The packer pairs such a LUT with its FF
  in one slice, and a pair with two regions has no legal site, so the LUT
  stays free and goes where its FF must.

Each image's own regions run after the shell script and leave out the
shell regions and every cell that already has a shell region:

- The phi image keeps the logic cells of each chamber pair's SL fronts,
  ghost filters, matchers, refits and back ends in one half of the die's
  rows, rows 0 to 55 for pair 0 and 40 to 95 for pair 1
  (``constraints/floorplan_phi.py``). The overlap of 16 rows leaves the
  static placer room for the clusters that it legalises last. The phi
  image places without the shell regions, because its core would need
  nearly every LUT4 site outside them (about 73,800 of 72,480 at
  974d6d6), and the halves then cover the shell tiles as well.
- The theta image keeps each group's two groupings beside the group's
  input region (``constraints/floorplan_theta.py``), because the core-side
  hit register of the link-to-core buffer drives every compare chain of
  both groupings. Group 0's groupings are above its input region, in
  (2,28)-(40,49), and those of groups 1 to 3 to the right of theirs, in
  (31,50)-(85,66), (31,67)-(85,79) and (31,80)-(85,93). The rest of the
  theta core is left to the placer.

Two checks hold the floorplan:

- ``scripts/synth_pack.sh`` runs the floorplan script on the packed netlist
  of each image in CI and stops before placement. A name rule that
  matches no cell, a shell cell without a region, a region over either
  limit or a missing clock primitive fails it.
- ``scripts/shell_placement.py`` checks a placed netlist: every cell
  constrained to a shell region must lie in it, and every clock primitive
  must be on its site. ``scripts/pnr.sh`` runs it after every placement
  and fails the run otherwise.

Hold on LUT RAM write addresses
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The write address pins of a LUT RAM need up to 0.28 ns of hold in speed
grade 8, more than any other input of a logic tile, and nextpnr neither
times nor repairs hold. An FF that the placer puts into the RAM's own
write port slice reaches the address pin over the tile's local routing.
On seeds 1 and 4 of 291bf63 such paths missed hold by 0.037 ns after the
routed check's 0.30 ns allowance (grouping list RAMs fed from
``forming_slot`` on seed 4), and a design of 480 LUT RAMs
(``tests/ram_address_hold.py``) misses by the same amount from an FF in
slice C of the RAM tile to its ``C0`` input (``WAD2``).

Before routing, ``scripts/pnr.sh`` runs ``constraints/ram_address_hold.py``
(nextpnr ``--pre-route``) on the theta image. It moves every FF that lies
in the tile of a RAM whose write address it drives to the nearest free FF
site outside those tiles, in the same shell and grouping regions as
before, with the LUT that feeds its DI pin in the same slice. It prints
every move and every FF that it could not move, and the routed check
decides the result. Whether a path keeps its hold then still depends on
the route, since nextpnr does not time hold. The phi image does not run
it, because no phi seed routes.
