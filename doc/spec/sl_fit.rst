Laterality pruning and SL fit
-----------------------------

The laterality unit looks up which left/right hypotheses of a group are
plausible and gives each of them a start slot in the SL fit. The fit
solves the least-squares problem for the crossing time, position and slope
of one hypothesis per core cycle. We follow the reference talk "FPGA
implementation of the HL-LHC CMS Drift Tubes Level-1 Trigger Algorithm"
(sections Prediction and Linear regression).

Laterality table
~~~~~~~~~~~~~~~~

A group is first checked pair by pair. Every two of its hits must satisfy
``|h_j - h_k| <= |j - k|`` for layers j and k and have times within 512
counts of each other. A group that fails is counted as empty and requests
no fit.

The table address has 11 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:8]
     - ``steps``
     - bit k is 1 when the path steps up half a cell from layer k to k + 1
   * - [7:0]
     - ``code[3:0]``
     - 2-bit coarse time of layer k at ``[2k+1:2k]``, 3 where absent

For each present layer let ``d_k`` be its time minus the new hit's time
(15-bit signed difference) and ``tau_k = d_k - min(d)``, which lies between
0 and 512. The coarse code is 0 for ``tau < 171``, 1 for ``tau < 341`` and
2 otherwise. We chose these limits by hand at a third and two thirds of the
drift limit. Among a few simple pairs they gave the shortest lists for
4-hit groups. Like the reference, we coarsen the times rather than truncate
them, but with fixed limits instead of optimized ones.

A step bit between two present neighbouring layers is ``h_{k+1} > h_k``.
Where layer 0 or layer 3 is absent its step bit is 0. Where layer 1 is
absent, the span ``s = h_2 - h_0`` gives ``steps[0] = (s >= 0)`` and
``steps[1] = (s > 0)``. Where layer 2 is absent, ``s = h_3 - h_1`` gives
``steps[1] = (s >= 0)`` and ``steps[2] = (s > 0)``. The address does not
depend on which hit is the new one.

A row holds a ranked list of up to four hypotheses, 4 bits each, rank 0 in
bits [3:0]. A hypothesis is the ``lat`` field of the segment (bit k set
when the track passes at larger x than the wire of layer k, 0 for absent
layers). Code 0 ends the list. It can never be a hypothesis, because a
hypothesis with all present hits on one side makes ``t0`` and position
inseparable and is never fitted.

The generator enumerates straight tracks over one cell period in steps of
2 counts and over slopes from -1 to 1 in 1024 steps. It quantizes the
drift times as the hit generator does, forms the 4-hit group and the four
3-hit subsets of each track, and ranks the hypotheses seen at each address
by how often they occur (ties to the lower code). The table has 426 rows
in use, and no row needs more than four hypotheses. Of the enumerated
3-hit groups with layer 1 or 2 missing, 13.5% have all hits on one side
and cannot be fitted, so such a track relies on its 4-hit group.

The text above does not fix every detail of the enumeration (the plane at
which tracks are stepped, the rounding of drift times, the ends of the
slope grid), and these change which hypotheses a row lists. The generated
table committed with the RTL (``rtl/rom/lat_table.hex``) is therefore the
specification of the contents. ``make tables`` writes it from the model
(``model/gen_sl_tables.py``), and CI checks that the committed file is
current.

.. list-table:: Table figures over the enumerated tracks
   :header-rows: 1

   * - Group
     - Mean list length
     - True hypothesis ranked first
     - Ranked first or second
   * - 4 hits
     - 1.50
     - 83.5%
     - 99.2%
   * - 3 hits, layer 0 or 3 missing
     - 1.75
     - 72.7%
     - 92.6%
   * - 3 hits, layer 1 or 2 missing
     - 1.86, 1.80
     - 72.6%
     - 96.3%

The table is 2,048 x 16 bits. In the RTL it sits in two DP16KD blocks in
2,048 x 9 mode, which together give 18 bits per address. Port A serves
SL pipeline ``2g`` and port B pipeline ``2g + 1``.

Admission
~~~~~~~~~

A group shown to the laterality unit in cycle ``c`` is looked up in cycle
``c + 1``, its table word is registered in ``c + 2`` and it is admitted in
``c + 3``. The unit keeps one start slot per cycle for the fit and
remembers the first free one. The group's hypotheses
take the free slots from ``c + 4`` on, in rank order, one per cycle. A
hypothesis whose slot would come after ``E + 14``, where ``E`` is the entry
cycle of the group's new hit, is dropped and counted.

Groups arrive in the order of their hits' entry, so the deadlines never
decrease along the queue, and dropping at admission gives the same result
as dropping late work at the head of the queue. The queue then never holds
a hypothesis that will miss its slot.

The candidate shown to the fit in cycle ``F`` is the group together with
its hypothesis ``lat``.

Fit
~~~

With ``L_k = +1`` when bit k of ``lat`` is set and -1 otherwise, each hit
gives

``y_k = 512 (h_k - h_ref) + L_k d_k = L_k (t0 - t_ref) + (x - x_ref) + z_k m``

where ``ref`` is the new hit's layer, ``t_ref`` its time, ``x_ref = 512
h_ref`` its wire, ``z_k = 2k - 3`` the layer position in units of half the
layer pitch and ``m`` the slope per half layer pitch. ``y_k`` fits in 13
bits signed. The least-squares solution ``b = C y`` has, for every fittable
mask and hypothesis, coefficients that are exact fractions over 168 for
``t0``, over 84 for position and over 840 for ``m``. The ROM therefore holds
integer numerators, and the three sums are scaled by constants afterwards.

.. list-table:: Fit ROM row, address ``{mask[3:0], lat[3:0]}``, 256 x 108
   :header-rows: 1

   * - Bits
     - Field
   * - [35:0]
     - ``t0`` numerators, 9 bits signed, layer k at ``[9k+8:9k]``
   * - [67:36]
     - position numerators, 8 bits signed, layer k at ``[36+8k+7:36+8k]``
   * - [107:68]
     - slope numerators, 10 bits signed, layer k at ``[68+10k+9:68+10k]``

Rows that cannot be fitted are zero. 38 rows are in use (14 hypotheses of
the 4-hit mask and 6 of each 3-hit mask). The row is 108 bits wide so
that three EBRs in 512 x 36 pseudo dual-port mode deliver it in one read. This is the
reason for numerators. Coefficients of 18 bits would need 216 bits and six
blocks per SL.

The 12 products (numerator times ``y_k``) come from 12 MULT18X18D. Their
sums ``S_t`` (23 bits), ``S_p`` (22 bits) and ``S_m`` (24 bits) are scaled
as ``(S K + 2^(N-1)) >> N`` with an arithmetic shift.

.. list-table:: Post-scaling
   :header-rows: 1

   * - Result
     - K
     - N
     - K as shifts
   * - ``t0_rel`` (counts)
     - 12483
     - 21
     - (2 + 1)(2^12 + 2^6 + 1)
   * - ``position_rel`` (counts)
     - 12483
     - 20
     - as above
   * - ``slope`` (2^-10)
     - 129036
     - 24
     - 2^17 - 2^11 + 2^4 - 2^2

The slope constant converts ``m/840`` per 158.5 counts into 2^-10 units.
The constant multiplications are built from adders in LUTs. The slope
saturates to 13 bits.

The fitted drift of every hit, ``d_k - t0_rel``, must lie between -32 and
544 counts, that is within one BX of the 0 to 16 BX drift range. The unit
checks this as ``max(d) - 544 <= t0_rel <= min(d) + 32``. A fit that fails
is rejected and counted.

Chi-square
~~~~~~~~~~

A 3-hit fit has no degree of freedom, so its ``chi2`` is 0 and its quality
rests on the drift check. For 4 hits the residual space has one dimension,
so ``chi2 = e^2 / d`` needs no products with the fitted parameters. With
``A = y_0 - y_1 - y_2 + y_3`` and ``B = y_0 - 3 y_1 + 3 y_2 - y_3`` (both
independent of the reference), the hypothesis selects ``e`` and ``d``:

.. list-table::
   :header-rows: 1

   * - ``lat``
     - ``e``
     - ``d``
     - ``G = round(2048 / sqrt(d))``
   * - 3, 5, 10, 12
     - ``A``
     - 4
     - 1024
   * - 6, 9
     - ``B``
     - 20
     - 458
   * - 1, 14
     - ``A - B``
     - 24
     - 418
   * - 7, 8
     - ``A + B``
     - 24
     - 418
   * - 2, 13
     - ``3A - B``
     - 56
     - 274
   * - 4, 11
     - ``3A + B``
     - 56
     - 274

Then ``w = (|e| G + 128) >> 8`` is the residual norm in 1/8 counts. If
``w >= 512`` the ``chi2`` is 4095, otherwise ``chi2 = (w^2 + 32) >> 6``.
Over random inputs it stays within 1.5% plus
1.5 of the floating-point value. A 4-hit fit with ``chi2`` above 1023 (a
residual of about 32 counts, 1.3 mm) is rejected.

Segment
~~~~~~~

The segment has the format of `SL segment`_ with ``id`` 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``tags``, ``mask``, ``lat``
     - from the candidate
   * - ``chi2``
     - as above, 0 for 3 hits
   * - ``t0``
     - ``(t_ref + t0_rel) mod 2^15``
   * - ``position``
     - ``x_ref + position_rel``, counts at the SL's centre plane
   * - ``slope``
     - as above
   * - ``stamp``
     - tag of the new hit, which is the group's newest

The fit has a latency of 7 cycles. A candidate shown in cycle ``F`` gives
its segment in cycle ``F + 7``, or nothing if it is rejected. The stages
are free inside these 7 cycles. The model assumes the ROM address and
``y`` in ``F``, the ROM read and multiplier inputs in ``F + 1``, products
in ``F + 2``, sums in ``F + 3``, scaling in ``F + 4`` and ``F + 5`` and the
final adds, checks and output register in ``F + 6``.

On clean generated tracks within 40 degrees the fitted ``t0`` is within 1
count, the position within 1.5 counts and the slope within 2.5 LSB for
4 hits and 4 LSB for 3 hits. This is the rounding of whole TDC counts.

Timing and deadline
~~~~~~~~~~~~~~~~~~~

The SL front must finish within the fixed-latency allocation, which gives
grouping, laterality and fit together 11 BX after entry. The last segment
of a hit entering in cycle ``E`` therefore leaves in cycle ``E + 21``.

.. list-table:: Timing of one hit entering in cycle E
   :header-rows: 1

   * - Item
     - Cycles
   * - path finder steps
     - E + 2 to E + 7
   * - groups on the grouping output
     - E + 3 to E + 8
   * - candidates to the fit
     - E + 7 to E + 14
   * - segments out
     - E + 14 to E + 21

The deadline is ``SEGMENT_LAST = 21`` in the model. Every cycle above
follows from it. Hits now compete for fit slots, in entry order.

Fit load at 40 Mhits/s
~~~~~~~~~~~~~~~~~~~~~~

We measured the load with the model on SL pipelines 0 and 1 of the phi
image (station 1, 50 cells), with generated muons and uniform noise sent
through the link sender at close to one hit per BX. Mix A has 0.06 muons
per chamber per BX and 0.76 noise hits per BX per SL. Mix B has 0.15
muons and 0.4 noise hits. Figures are per BX per SL over 8,000 BX.
Efficiency counts muons with all four hits sent that give a segment of at
least three of their own hits with ``t0`` within one BX.

::

    cd model && python3 -m dttp.sl_front --bx 8000 --segment-last 17 21
    cd model && python3 -m dttp.sl_front --bx 8000 --muon-rate 0.15 --noise 0.4 \
        --segment-last 17 21

.. list-table::
   :header-rows: 1

   * - Mix, last segment cycle
     - Hits
     - Groups dropped
     - Fits requested
     - Fits done
     - Fits dropped
     - Muon efficiency
   * - A, E + 17
     - 0.948
     - 0.137
     - 0.479
     - 0.364
     - 0.114
     - 98.7%
   * - A, E + 21 (specified)
     - 0.948
     - 0.091
     - 0.544
     - 0.506
     - 0.038
     - 99.4%
   * - B, E + 17
     - 0.903
     - 0.426
     - 1.037
     - 0.752
     - 0.286
     - 97.1%
   * - B, E + 21 (specified)
     - 0.903
     - 0.326
     - 1.167
     - 1.041
     - 0.126
     - 98.3%

Two fits per BX are enough for the rate. Even with a late deadline the
requested fits stay at 0.6 (mix A) and 1.2 (mix B) per BX. The limit is
the deadline. The fixed pipeline from entry to segment takes 14 cycles, so
a last segment in ``E + 13`` would leave no fit start at all, and one in
``E + 17`` leaves four, which a clean track loses when its newest hit has
noise hits among its neighbours or its true hypothesis is ranked low. We
therefore moved 4 BX from the output buffer's margin to the SL front,
which puts the last segment in ``E + 21`` and gives every hit eight fit
starts.

The figures at ``E + 21`` (629 of 633 and 1644 of 1672 muons) are 0.16%
(mix A) and 0.17% (mix B) below those of the grouping with four path
finders, unlimited match lists, the first step in ``E + 1`` and admission
two cycles after the group (99.5% and 98.5%).

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``groups_empty``
     - groups that fail the pair check or find an empty row
   * - ``fits_requested``
     - hypotheses listed for the looked-up groups
   * - ``fits_dropped``
     - hypotheses without a slot before the deadline
   * - ``fits_done``
     - fits started
   * - ``fits_rejected``
     - fits rejected by the drift check or the ``chi2`` limit
   * - ``segments_out``
     - segments sent

Once the unit is idle, ``fits_requested`` equals ``fits_done`` plus
``fits_dropped``, and ``fits_done`` equals ``fits_rejected`` plus
``segments_out``.
