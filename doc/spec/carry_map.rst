Carry-chain map
---------------

Yosys maps every adder, subtractor and comparator (the ``$alu`` cell that
``alumacc`` forms) to a chain of ``CCU2C`` cells, two bits per cell. The
standard map connects the carry input of the chain to ``CI``, which is a
constant for almost every cell in the images. nextpnr-ecp5 cannot route a
constant or a fabric signal onto the first ``FCI`` of a chain, so it places
a feed-in ``CCU2C`` (two logic cells) ahead of every chain whose first
``CIN`` is connected at all. A chain whose last ``COUT``, or a ``COUT`` in
the middle, is read by fabric gets a feed-out ``CCU2C`` as well. In the phi
image these cells made up 1,153 of the 80,589 ``TRELLIS_COMB`` cells
(2,306 logic cells).

We therefore wrote our own map for ``$alu`` (``scripts/ecp5_alu_map.v``),
run between the ``coarse`` and ``map_gates`` stages of ``synth_ecp5``. Its
chains need neither cell. The images are no longer built with it, because
nextpnr's router1 stalls on its chains (see `Out of the flow`_); the map and
its proof are kept for when that is solved.

Half-cell rule
~~~~~~~~~~~~~~

Each half of a ``CCU2C`` computes ``S = LUT4 ^ CIN`` and
``COUT = LUT4 ? CIN : LUT2``, where ``LUT2`` is ``INIT[3:0]`` on A and B.
With C and D tied high and ``INIT[15:4]`` zero, the ``LUT4`` is zero for
every input, the carry out is the ``LUT2`` of A and B, and ``S`` equals the
incoming carry. nextpnr's own feed-in cell is built in exactly this way
(``INIT0 = 0x000A``, C and D unconnected and therefore high), and nextpnr
adds a feed-in only when the first ``CIN`` has a net. The first half of
our chains follows the same rule, so it ignores whatever carry arrives on
``FCI`` from the slice below, and its ``CIN`` is left open.

Layout
~~~~~~

The first half-cell takes one of two forms.

* Fold: with ``CI`` and ``BI`` constant, the first half generates the carry
  into bit 1 from ``A[0]`` and ``B[0]`` (``LUT2`` of 0x8, 0x2, 0xE or 0xB
  for ``CI, BI`` of 00, 01, 10, 11). Bit 0's sum is an ordinary LUT, which
  Yosys removes when the sum is not read.
* Inject: otherwise the first half passes ``CI`` into the chain
  (``LUT2 = A``, A on ``CI``), and bit 0 moves up one half-cell.

The bits follow at two per cell, each with ``LUT4 = A ^ B ^ BI`` and
``LUT2 = A`` as in the standard map. A spare half at the top of the chain
gets a zero ``LUT4``, so its ``S`` is the carry out of the last bit. A carry
out that fabric reads and that has no spare half is rebuilt in a LUT from
the bit's sum, ``CO[i] = G[i] | (P[i] & ~Y[i])``, because a tap on the
chain would cost a feed-out cell. The last ``COUT`` is left open.

The layout is chosen per cell. An even width takes the fold, which needs
the same number of ``CCU2C`` as the standard map. An odd width takes the
inject, which then fills the spare half with bit 0 and needs no LUT for
its sum, unless the carry out is read. That case takes the fold and reads
the carry from the spare half. A Yosys selection marks the cells whose
carry out is read (cell type ``$__ECP5_ALU_CO_READ``) before the map and
turns the rest back into ``$alu`` afterwards. Cells of four bits or fewer
are left to the standard map, which builds them from LUTs.

.. list-table:: Logic cells per chain of N bits with constant ``CI`` and ``BI``
   :header-rows: 1

   * - Width, carry out
     - Standard map
     - Our map
   * - N even, not read
     - N + 2
     - N, plus 1 if bit 0's sum is read
   * - N even, read
     - N + 4
     - N + 1, plus 1 if bit 0's sum is read
   * - N odd, not read
     - N + 3
     - N + 1
   * - N odd, read
     - N + 4 or more
     - N + 1, plus 1 if bit 0's sum is read

``synth_ecp5`` ties an open ``CIN`` to zero again during ``abc9``, so the
flow opens it after synthesis with ``scripts/open_carry_inputs.py``. The
script opens a constant ``CIN`` only where the first half's ``LUT4`` is zero
for every value its tied inputs allow, ``INJECT1_0`` is ``NO`` and nothing
reads ``S0``. It leaves the standard chains alone.

Proof
~~~~~

``tests/alu_map_check.py`` proves the map equal to Yosys's ``$alu``
semantics with ``miter -equiv`` and ``sat -prove``. The ``CCU2C``,
``LUT4`` and ``LUT2`` simulation models of Yosys are flattened into the
mapped cell as whiteboxes, and the open first ``CIN`` becomes a free input,
so the proof holds for any carry on ``FCI``. Every configuration is proved
twice, once for each carry-out marking. The configurations are:

* every parameter set that the ``$alu`` cells of the two images have at the
  input of the map (widths, signedness, constant ``CI`` and ``BI`` values),
  listed in ``tests/cases/alu_map/configs.tsv`` together with the bits that
  are read,
* widths 1 to 40 with ``A``, ``B`` and ``Y`` equal, for every constant
  ``CI`` and ``BI``,
* non-constant ``CI`` or ``BI`` and signed operands of unequal widths.

The check also verifies that every mapped cell forms one chain with an
open first ``CIN`` on a zero ``LUT4`` and an open last ``COUT``, packs a test
design with nextpnr and requires that nextpnr adds no ``CCU2C``, and
tests the opening rule of ``open_carry_inputs.py``. Eight deliberately
broken maps must each fail a proof or the structure check. They include a
first half whose ``LUT4`` reads ``FCI``, a wrong generate value and a first
``CIN`` tied low. The check runs in about a minute on two cores. The
configuration table is regenerated with
``python3 tests/alu_map_check.py --collect`` after a change of the RTL.

Saving
~~~~~~

.. list-table:: Packed logic cells (``nextpnr-ecp5 --pack-only``)
   :header-rows: 1

   * - Image
     - Standard map
     - Our map
     - Saved
     - ``CCU2C`` added by nextpnr, before and after
   * - phi
     - 80,589 (96.4 %)
     - 79,053 (94.5 %)
     - 1,536
     - 1,153 and 208
   * - theta
     - 56,893
     - 55,787
     - 1,106
     - 703 and 4

The figures come from one Yosys run per image with the flow's own
commands, on the RTL of commit e286ea4. The LUT mapping of ``abc9`` varies by some tens of cells between
runs that differ only in how the stages are invoked. Split at
``map_gates`` without our map, the images pack to 80,578 and 56,834
cells, and only their LUT4 counts differ.

The chains that keep a feed-in are the hand-built chains of the refit
(204 in phi, with their own carry input) and four adders per image that
``map_gates`` expands from multiply-add cells after our map has run. No
feed-out remains. Against this, our map adds 192 (phi) and 226 (theta)
``LUT4`` for bit 0 sums and rebuilt carries, and 81 and 33 ``CCU2C`` where
Yosys could drop the top cell of a standard chain whose upper sums went
unread. Both are included in the figures above.

Out of the flow
~~~~~~~~~~~~~~~

The images are built with Yosys's own carry map again. With our map,
router1 made almost no progress on either image: on the theta netlist of
commit ba7e251 (seed 1, static placer) it had routed 14,000 of 272,000 arcs
after 3.8 minutes, with single batches of 1,000 arcs taking up to four
minutes, and the phi image stayed above 150,000 arcs to route after 90
minutes. The same theta RTL with Yosys's map routed 132,000 arcs in the same
time and all of them in 15.5 minutes. With the unread carry outputs trimmed
as well it routed 152,000, so the trimming stays in the flow.
``open_carry_inputs.py`` stays too, but opens no input of Yosys's chains
(none of them starts on a zero ``LUT4``), so it was not tested by this.

The cause is the open first ``CIN``. Our map with that one input tied to a
constant 0 instead (nextpnr then adds its feed-in cell, as for Yosys's
chains) routed at the speed of Yosys's map: 121,700 of 271,243 arcs left
after 4.2 minutes, against 257,900 left after 3.8 minutes with the input
open. router2 routed the theta image with our map in 8.5 minutes, so no arc
is unroutable; why router1 stalls on chains that start with an open carry
input was not traced inside nextpnr. The map and its proof stay in the
repository and in CI, so that the map can return once router1 copes with
it. Without it the images carry nextpnr's feed-in cells again (about 1,500
logic cells in phi).
