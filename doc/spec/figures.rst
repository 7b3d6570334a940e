Model figures
-------------

The figures below come from the whole-image model fed by the track, noise
and pileup generators through the model's link sender. Muons are straight
lines through the chamber with a random t0 inside their crossing, angles
uniform within 30 degrees of the normal, positions uniform over the
chamber at least two cells from its edges, drift times quantized to 1/32
BX and, unless stated, every hit present. Each table was made by the
command above it, which prints it as text, or as a list-table with
``--rst``. A run takes under a minute.

A primitive finds a muon when it is in the muon's group and chamber, its
t0 is within one BX of the muon's, its position is within 16 LSB
(2^-13 rad) of the muon's angle at the chamber centre, and it leaves the
pins between 32 and 68 BX after the crossing. A ghost is a primitive that
finds no muon, or a further primitive of a muon that already has one. A
muon counts only when every SL of its chamber holds at least three of its
hits. In the theta image the two chambers of a group share one output slot
per BX, so their muons are placed in different crossings.

Single muons
~~~~~~~~~~~~

Muons cross every chamber 20 BX apart over 4,000 BX, with noise or pileup
added as stated. Noise is uniform over cells and time. Pileup muons have
random crossings and positions and count as real muons when ghosts are
scored.

::

    python3 model/figures.py efficiency

.. list-table:: Efficiency and ghosts of single muons
   :header-rows: 1

   * - Image
     - Run
     - Hits per BX per SL
     - Muons
     - Efficiency
     - Ghosts per muon
     - Hits dropped by the sender
   * - phi
     - single muons
     - 0.195
     - 780
     - 100.0%
     - 0.0%
     - 0
   * - phi
     - 95% hit efficiency
     - 0.185
     - 762
     - 87.8%
     - 0.0%
     - 0
   * - phi
     - noise 20 kHz per cell
     - 0.331
     - 780
     - 99.6%
     - 0.0%
     - 0
   * - phi
     - noise 100 kHz per cell
     - 0.877
     - 780
     - 87.9%
     - 0.0%
     - 1419
   * - phi
     - pileup 0.02 per chamber per BX
     - 0.271
     - 780
     - 98.7%
     - 0.0%
     - 0
   * - phi
     - pileup 0.05 per chamber per BX
     - 0.391
     - 780
     - 97.1%
     - 0.0%
     - 1
   * - theta
     - single muons
     - 0.195
     - 1560
     - 99.9%
     - 0.1%
     - 0
   * - theta
     - 95% hit efficiency
     - 0.184
     - 1532
     - 95.0%
     - 5.0%
     - 0
   * - theta
     - noise 20 kHz per cell
     - 0.305
     - 1560
     - 99.9%
     - 0.3%
     - 0
   * - theta
     - noise 100 kHz per cell
     - 0.760
     - 1560
     - 99.5%
     - 12.5%
     - 33
   * - theta
     - pileup 0.02 per chamber per BX
     - 0.282
     - 1560
     - 98.3%
     - 0.2%
     - 0
   * - theta
     - pileup 0.05 per chamber per BX
     - 0.402
     - 1560
     - 96.3%
     - 0.5%
     - 0

Clean single muons are found with no ghosts. Missing hits cost the phi
image far more than the theta image. At 95% hit efficiency every phi muon
with four hits in both SLs is found, but about a third of those with
three hits in one SL are lost, because the three-hit segment has the wrong
laterality or cannot be fitted (all hits on one side). At 100 kHz per cell
the phi SLs of stations 3 and 4 see close to one hit per BX, the sender
starts to drop hits and the phi efficiency falls to 88%. The theta image
keeps its efficiency there, but for about one muon in eight it also sends
a three-hit primitive that does not match the muon, in another BX than the
muon's own primitive.

Fit load at the rated input
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Muons at 0.05 per chamber per BX bring about 0.2 hits per BX to each SL,
and noise fills every SL up to the offered rate. The rated input of 40
Mhits/s is one hit per BX per SL, which is also all that the link can
carry. The sender drops a hit that has waited 8 BX, so an offered rate
above one hit per BX is needed to fill the link. Rates are per SL and per
BX over the 3,000 BX of the run, and the worst SL is given in parentheses.

::

    python3 model/figures.py fit-load

.. list-table:: Fit load at about one hit per BX per SL
   :header-rows: 1

   * - Image
     - Hits offered per BX per SL
     - Hits sent per BX per SL
     - Hits dropped by the sender
     - Fits requested per BX per SL (worst SL)
     - Fits done per BX per SL
     - Fits dropped per BX per SL (worst SL)
     - Fits dropped
     - Groups dropped per BX per SL
     - SL segment efficiency
     - Primitive efficiency
   * - phi
     - 0.49
     - 0.49
     - 0.1%
     - 0.47 (0.54)
     - 0.43
     - 0.032 (0.061)
     - 6.9%
     - 0.046
     - 98.6%
     - 96.6%
   * - phi
     - 0.99
     - 0.92
     - 6.4%
     - 0.44 (0.48)
     - 0.42
     - 0.026 (0.030)
     - 5.8%
     - 0.055
     - 83.1%
     - 67.8%
   * - phi
     - 1.26
     - 0.99
     - 20.8%
     - 0.29 (0.33)
     - 0.28
     - 0.012 (0.015)
     - 4.0%
     - 0.029
     - 55.6%
     - 31.5%
   * - theta
     - 0.50
     - 0.50
     - 0.0%
     - 0.49 (0.60)
     - 0.45
     - 0.041 (0.065)
     - 8.4%
     - 0.078
     - 98.0%
     - 95.4%
   * - theta
     - 1.01
     - 0.93
     - 7.6%
     - 0.46 (0.51)
     - 0.43
     - 0.030 (0.045)
     - 6.6%
     - 0.078
     - 77.2%
     - 76.9%
   * - theta
     - 1.26
     - 0.99
     - 21.0%
     - 0.31 (0.35)
     - 0.30
     - 0.014 (0.020)
     - 4.4%
     - 0.039
     - 53.4%
     - 54.8%

The SL fit is asked for about 0.5 fits per BX, a quarter of its two fit
slots per BX, and still drops 4 to 7% of the requests. A dropped fit found
no free slot before its deadline, which is the hit's entry plus the SL
front's fixed budget. Requests come in bursts, because one new hit can ask
for several fits at once. With the link full, the SL segment efficiency falls to
about 55%, because the sender drops a fifth of the hits and the muon's hits
spread over more BX. The primitive efficiency of the phi image falls
further, since it needs a segment in both SLs.

Matcher with segments 0 to 8 BX apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Single phi muons are chosen so that the BX of the last SL3 hit minus the
BX of the last SL1 hit takes every value from -8 to 8, 40 muons each, with
4 hits in each SL.

::

    python3 model/figures.py matcher

.. list-table:: Matcher with SL1 and SL3 segments 0 to 8 BX apart
   :header-rows: 1

   * - SL3 minus SL1 finish (BX)
     - Muons
     - Efficiency
     - Eight-hit primitive
     - Slot after the newest hit (BX)
   * - -8
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -7
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -6
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -5
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -4
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -3
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -2
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - -1
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 0
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 1
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 2
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 3
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 4
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 5
     - 40
     - 97.5%
     - 97.5%
     - 32 to 32
   * - 6
     - 40
     - 97.5%
     - 97.5%
     - 32 to 32
   * - 7
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - 8
     - 40
     - 100.0%
     - 100.0%
     - 32 to 32
   * - all
     - 680
     - 99.7%
     - 
     - ghosts 0

Every spread is paired, and every primitive leaves exactly 32 BX after its
newest hit. The two lost muons had an SL1 hit pattern for which a wrong
laterality hypothesis also fits with a ``chi2`` of 0 and was fitted
first, so the SL1 segment has a slope that the matcher cannot pair.

Muons 64 BX apart
~~~~~~~~~~~~~~~~~

One muon per chamber is repeated with the same cells and times 64 and 128
BX later, so every hit tag of the repeat equals that of the first muon.
Each repetition is 200 BX from the next, and the SLs see nothing else.

::

    python3 model/figures.py 64bx

.. list-table:: Muons repeated 64 and 128 BX later
   :header-rows: 1

   * - Image
     - Muon
     - Muons
     - Efficiency
   * - phi
     - first muon
     - 80
     - 100.0%
   * - phi
     - 64 BX later
     - 80
     - 100.0%
   * - phi
     - 128 BX later
     - 80
     - 100.0%
   * - phi
     - ghost-filter kills, ghosts
     -
     - 3312, 0
   * - theta
     - first muon
     - 160
     - 100.0%
   * - theta
     - 64 BX later
     - 160
     - 100.0%
   * - theta
     - 128 BX later
     - 160
     - 100.0%
   * - theta
     - ghost-filter kills, ghosts
     -
     - 3291, 0

The repeats are found as often as the first muon, so no history entry of
the first muon kills a segment of the repeat. The model test that disables
the expiry and the duel window loses the repeats, which shows that the
case depends on those rules.

Twin hypotheses and overlapping muons
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The twin case uses near-vertical muons that pass within 24 counts of the
wires of layers 0 and 2. Flipping the laterality of those two hits gives a
second hypothesis that fits almost as well, and the two are fitted in
consecutive cycles. The overlap case uses two muons of one crossing in one
chamber, 0.4 to 1.2 cells apart at the chamber centre with opposite angles
of tangent 0.05 to 0.4, so that groups can mix the hits of both. A segment
finds a muon when all its hits have the cell and time of that muon's hits
and its t0 is within one BX. Segments are counted as the ghost filters
release them.

::

    python3 model/figures.py ghosts

.. list-table:: Twin hypotheses and overlapping muons
   :header-rows: 1

   * - Image
     - Case
     - Muons
     - SL tracks
     - SL tracks with a segment
     - Duplicate segments
     - Ghost segments
     - Entered / killed / late kills
     - Primitives matched / ghosts
   * - phi
     - twins
     - 160
     - 320
     - 100.0%
     - 0
     - 0
     - 2800 / 2480 / 0
     - 160 / 0
   * - phi
     - overlap
     - 320
     - 640
     - 71.4%
     - 69
     - 246
     - 4188 / 3646 / 230
     - 164 / 0
   * - theta
     - twins
     - 160
     - 160
     - 100.0%
     - 0
     - 0
     - 1463 / 1303 / 0
     - 160 / 0
   * - theta
     - overlap
     - 320
     - 320
     - 62.8%
     - 17
     - 145
     - 2053 / 1799 / 109
     - 209 / 45

Every twin gives exactly one segment per SL and one primitive. Overlapping
muons are the hard case. About a quarter to a third of their SL tracks end
without a segment of their own, because a mixed group with four hits can
fit as well as the real one (``chi2`` of 0 for both), and the older of two
equal segments wins the duel. The path finders also drop part of the
groups of such a pair at their deadline. Only one primitive per group can
leave in a BX, and the two muons of a pair usually finish in the same BX,
so about one muon per pair reaches the output in the phi image and two in
three in the theta image.
