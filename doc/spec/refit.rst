Chamber refit
-------------

The refit takes one SL1 and SL3 segment pair per BX from the matcher and
fits all of their hits together. It computes b = C·y for the crossing time,
the position at the chamber's centre plane and the slope, with the chamber
C table in EBR, and then the chi-square of the eight-layer fit.

Hit values
~~~~~~~~~~

For each present hit ``i`` with cell ``c``, time ``T`` and laterality sign
``s`` (+1 when the lat bit is set) we form, in counts,

``y_i = wire_x(layer, c) - x_ref + s·((T - t_ref) as 15-bit two's complement)``

with the references of the pair record. Taking the references from the
pair keeps ``|y|`` small, which matters because the error of the rounded
coefficients grows with ``|y|``. The values fit 18-bit multiplier inputs.
Absent layers give ``y = 0``.

C table
~~~~~~~

A row holds the 3 × 8 matrix C = (XᵀX)⁻¹Xᵀ of one hit mask and laterality,
where row ``i`` of X is ``(s_i, 1, z_i)`` and ``2 z_i = ∓5730 + (2L - 3)·317``
counts (minus for SL1). Coefficients are 15-bit two's complement, scaled by
2^12 for t0, 2^14 for position and 2^24 for slope, rounded half up. The
largest magnitudes (2.55, 0.50 and 7.9·10⁻⁴ per count) fit these scales.

The mirror image of a laterality pattern negates the t0 row and leaves the
others. We store only patterns whose first present hit has its lat bit
clear. For any other pattern the refit complements the lat bits for the
address and negates the t0 sum before rounding. Folded rows are numbered as
follows, with ``lat`` the kept lat bits of the present hits after the first,
in layer order:

.. list-table::
   :header-rows: 1

   * - Hits
     - Rows
     - Row
   * - 8
     - 128
     - ``lat``
   * - 7, layer ``m`` (0 to 7) missing
     - 8 × 64
     - ``128 + 64 m + lat``
   * - 6, SL1 layer ``m1`` and SL3 layer ``m3`` missing
     - 16 × 32
     - ``640 + 32 (4 m1 + m3) + lat``

The 1,152 rows are stored as 2,304 half rows of 180 bits at address
``2 row + half``. Half 0 holds the SL1 layers and half 1 the SL3 layers.
Coefficient ``k = 4p + layer`` (p = 0 t0, 1 position, 2 slope) sits at bits
``[15k+14:15k]``. A copy is 10 × 3 EBRs at 1K × 18. Column ``e`` holds bits
``[18e+17:18e]`` and block ``b`` holds addresses ``1024 b`` to
``1024 b + 1023``. Chambers 0 and 1 share one copy and chambers 2 and 3 the
other, one chamber on each port. The table is written by
``python3 model/gen_chamber_tables.py`` as ``rtl/rom/chamber_fit_table.hex``
and one file per column.

A pattern whose present hits all have the same laterality has no solution.
Its row is zero and the refit drops the pair. A valid SL fit never gives
such a pair, because each SL's own fit would be singular.

Arithmetic
~~~~~~~~~~

With ``S_p`` the sum of coefficient times ``y`` over the eight hits (the t0
sum negated for a mirrored pattern), and ``round(v, n) = (v + 2^(n-1)) >> n``:

- ``t0q = round(S_0, 10)`` and ``posq = round(S_1, 12)``, in quarter counts;
- ``slopef = round(S_2, 11)``, in 2^-13;
- for each present hit, ``q_i = 4 y_i - (s_i·t0q + posq + ((±5730·slopef
  + (2L - 3)·317·slopef) >> 12))``, the residual in quarter counts;
- ``chi2 = min(4095, (Σ min(|q_i|, 511)²) >> 4)``, in counts²;
- ``t0 = (t_ref + round(t0q, 2)) mod 2^15``,
  ``position = x_ref + round(posq, 2)`` and
  ``slope = round(slopef, 3)`` saturated to 13 bits.

All shifts are arithmetic. On clean tracks up to 45° the model recovers t0
and position within 2 counts and the slope within 2 LSB.

Timing
~~~~~~

A pair record on the input in cycle ``r`` gives the candidate on the output
in cycle ``r + 9``. The record leaves the matcher in the phase-1 cycle after
the issue, so the candidate appears at phase 0 of the BX 5 BX after the
issue. The stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - r
     - hit values and row address
   * - r + 1
     - half row 0 read
   * - r + 2
     - half row 0 products (12 multipliers), half row 1 read
   * - r + 3
     - half row 0 sums, half row 1 products
   * - r + 4
     - t0, position and slope sums
   * - r + 5
     - slope times 5730 and 317 in LUTs, t0 and position combinations
   * - r + 6
     - residuals
   * - r + 7
     - squares from a block RAM table
   * - r + 8
     - chi-square sum, quality and output register

A pair issued at phase 0 of BX ``stamp + 22``, the matcher's deadline,
leaves the refit at phase 0 of ``stamp + 27``. The refit thus takes 5 BX
against the architecture's 2 BX, and the fixed-latency table carries the
difference. We found no arrangement of
the multiply, residual and square stages that fits in 4 cycles at 107 MHz.

Chamber candidate
~~~~~~~~~~~~~~~~~

The refit delivers one chamber candidate of 81 bits with a valid bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [14:0]
     - ``t0``
     - fitted crossing time, hit-word time format (BX modulo 1024, 1/32 BX)
   * - [32:15]
     - ``position``
     - two's complement, position counts at the chamber's centre plane
   * - [45:33]
     - ``slope``
     - two's complement, tangent of the local angle, 2^-10 per LSB,
       saturating
   * - [57:46]
     - ``chi2``
     - unsigned, sum of squared residuals in counts², saturating at 4095
   * - [60:58]
     - ``quality``
     - primitive quality code: 3 six hits, 4 seven hits, 5 eight hits
   * - [66:61]
     - ``stamp``
     - the later of the two segments' stamps
   * - [73:67]
     - ``sl1_id``
     - ghost-filter ``id`` of the SL1 segment
   * - [80:74]
     - ``sl3_id``
     - ghost-filter ``id`` of the SL3 segment

``t0``, ``position`` and ``slope`` use the SL segment's units. The
chamber's z axis points away from the beam, the SL1 centre plane lies at
z = -2865 counts and the SL3 centre plane at z = +2865 counts (235 mm
apart), and both SLs share the wire x coordinates of the segment format.

Late kills
~~~~~~~~~~

The refit carries the two ``id`` of every pair in flight. Every unit from
the matcher on registers the two ghost filters' ``late_kill_mask`` and
``late_kill_gen``. In cycle v a unit applies the
kills raised in cycle v - 1 to every item that it holds or receives in
cycle v. A candidate on the refit output in cycle u is therefore clean of
every kill raised up to cycle u - 2, and the receiving unit must apply the
kills raised in cycle u - 1 to it.

A pair cancelled in flight leaves no candidate.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``refits``
     - pair records taken
   * - ``refit_drops``
     - pairs cancelled in flight and pairs with a singular pattern
