SL ghost filter RTL
-------------------

The filter (``sl_ghost_filter``) takes the rules of the SL ghost filter
above one segment per cycle through a two-stage pipeline. The pairwise
relations of a new segment with the history (shared hit, better quality,
taking part by stamp, expiry) do not depend on which entries are still
valid, so they are computed first, away from the loop. Validity is applied
only in the verdict stage, which handles one segment per cycle in entry
order and writes its verdict straight back into the valid bits it reads. A
segment therefore sees the verdicts of every segment ahead of it, including
the one decided in the previous cycle, without separate forwarding paths.
The expiry sweep clears the same valid bits one cycle earlier, in the
compare stage.

Pipeline
~~~~~~~~

For a segment entering in cycle ``m``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - m
     - entry
     - ``id`` assigned, payload written to RAM at ``id[4:0]``, duel fields
       and key registered
   * - m+1
     - compare
     - tag match per layer, key compare, stamp window and the expiry sweep
       of cycle ``m`` against all history slots, sweep applied to the valid
       bits, duel fields written to slot ``id[4:0]``
   * - m+2
     - verdict
     - alive if no valid candidate beats it, valid bits, kills, late kills
       and release bookkeeping updated
   * - m+3
     - status
     - release status and generation of the new entry written
   * - m+4
     - effect
     - ``late_kill_mask``, ``late_kill_gen``
   * - m+12
     - release
     - ``out_valid`` and ``out_segment`` unless killed by a verdict of a
       segment that entered by ``m+8``

The compare table is written at the end of cycle ``m+1``, so the next
segment already compares against it, and the segment itself still duels
the segment it displaces from slot ``id[4:0]``. In cycle ``m+1`` the table
holds exactly the entries that entered before cycle ``m``, which are the
entries the expiry sweep of cycle ``m`` covers, so the sweep runs there with
the ``phase`` and ``core_bx`` of cycle ``m`` and needs no copy of the stamps.
Its result clears the valid bits at the end of cycle ``m+1``. The verdict of
the segment ahead reads them in cycle ``m+1``, before the sweep, and the
segment itself reads them in cycle ``m+2``, after it, which is the order of
the rules. A candidate therefore needs no expiry term of its own.

The verdict is decided two cycles before it takes effect on the ports. The
release of the segment that entered in cycle ``n`` is decided in cycle
``n+11`` from its status bit alone, because the last verdict that may stop
it (that of segment ``n+8``) was decided in cycle ``n+10``. A kill decided in
cycle ``n+11`` or later is a late kill. The verdict loop is the valid
register, an AND-OR over the 32 slots that gives ``alive``, and one LUT per
slot that drives the synchronous clear of the valid flip-flop (reset, sweep,
or a kill of any slot but the own one). The own slot loads ``alive`` through
the flip-flop's enable.

Release bookkeeping is kept per ``id[4:0]`` (32 entries), independent of
the history size:

- ``status`` is written one cycle after a segment's own verdict and cleared
  by a kill, which takes priority. Writing it late keeps the kills of the
  own verdict, which may hit the displaced segment at the same index, from
  needing an exception.
- ``gone`` is set in the cycle before the segment leaves and cleared by the
  own verdict. A kill of an entry whose ``gone`` bit is set is a late kill,
  which covers an entry that leaves in the cycle of the kill.

Segments leave in entry order, so the ``id`` of the next segment to leave
comes from a counter, and a one-hot copy of it one cycle ahead
(``release_next``) sets the ``gone`` bits. Only the valid bits travel down
the release line.

Ports
~~~~~

All ports are in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``rst``
     - 1
     - synchronous reset from the core reset synchronizer
   * - ``phase``
     - 1
     - cycle phase, 0 in phase 0 and 1 in phase 1
   * - ``core_bx``
     - 6
     - BX count modulo 64
   * - ``in_valid``, ``in_segment``
     - 1, 96
     - segment from the SL fit
   * - ``out_valid``, ``out_segment``
     - 1, 103
     - released segment with its ``id`` in bits [102:96]
   * - ``late_kill_mask``, ``late_kill_gen``
     - 32, 64
     - late kills of the verdict taking effect in this cycle
   * - ``count_entered``, ``count_killed_on_entry``,
       ``count_entries_killed``, ``count_late_kills``, ``count_expired``
     - 16 each
     - event counters

Parameters ``HISTORY`` (32), ``TAG_BITS`` (6), ``CHI2_BITS`` (12) and
``RELEASE`` (12) set the history size, the compared widths and the cycles
from entry to release. Only the defaults are built into the images. The
reduced values serve the formal check, where a ``TAG_BITS``-wide tag or
``CHI2_BITS``-wide ``chi2`` compares only the low bits of the field.
``HISTORY`` must be a power of two from 4 to 32.

Readings of the rules
~~~~~~~~~~~~~~~~~~~~~

Where the rules leave a choice, the RTL and its reference take these
readings:

- The entering segment duels the 32 segments before it, including the one
  it displaces from slot ``id[4:0]``. A kill of that segment is reported as
  a late kill in bit ``id[4:0]``.
- The expiry sweep of a phase 0 cycle runs before the duel of the segment
  entering in the same cycle, and does not check that segment.
- An entry expires at a phase 0 cycle where ``(core_bx - stamp) mod 64`` is
  40 or more (40 to 63).
- An entry counts as expired if its valid bit is set at the sweep in the
  cycles of the rules. A verdict clears the valid bits of its victims only
  when it takes effect, so an entry whose killer entered before the sweep
  but whose kill takes effect after it counts as expired and as killed.
  At the sweep the valid bits of the pipeline run ahead of the rules by two
  verdicts, and the segment whose verdict runs in the sweep's cycle is not
  in them yet. Every slot therefore keeps two held bits, set by the
  verdicts one and two cycles ago (kill or new segment) and by the table
  write, and the count takes a slot as valid while either is set. A sweep
  that counts a slot clears them.
- The key is the hit count less one over inverted ``chi2``, 14 bits. A
  segment without hits never shares a hit, so its key is never compared.
- ``late_kill_gen`` is zero in every position whose mask bit is clear, and
  ``out_segment`` is zero while ``out_valid`` is low.
- The counters are 16 bits wide and wrap. A counter includes the events of
  the segments that entered, and of the sweeps that ran, 6 or more cycles
  earlier. Entries killed and late kills count entries, so one verdict can
  add several.
- Reset clears the history, the pipeline, the release line and the
  counters, and the next segment gets ``id`` 0. No segment is accepted in a
  cycle with ``rst`` high. Reset also clears the masks and keys of the
  compare table. No result depends on them while every valid bit is clear,
  but the key chains would otherwise carry unknown values through every
  field in four-state simulation.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The payload (all 96 bits) sits in a 32 x 96 RAM indexed by ``id[4:0]``,
written at entry and read in the release cycle, which takes three EBRs. The
read and write ports never meet on one address, because the ``id`` being
written is at most eleven ahead of the ``id`` leaving, so the RAM is marked
``no_rw_check`` and synthesis adds no bypass. Zeroing ``out_segment`` while
nothing leaves uses the RAM's own output reset. The compare table, the duel
logic and the release bookkeeping are in LUTs and flip-flops.

The key compares of four slots share one carry chain. Each slot takes a
15-bit field, ``{victim, key}`` against ``{1, new key}``, so the chain also
forms the AND with the victim term. A guard position above each field
reads the field's carry on its sum output and passes a carry of one to the
next field. nextpnr adds a feed-in and a feed-out CCU2C to every chain
whose carry enters or leaves through the fabric, four LUTs per chain, which
a chain per slot pays 32 times. The guard operand is ``s1_valid`` rather
than a constant, because synthesis cuts an adder at constant bits. Without
a valid segment the fields compare strictly (no carry in), and no verdict
reads them then. Chains of eight slots save only a few LUTs (2,423 against
2,429 with the same logic) and reach 103.5 MHz, because the timing analysis
follows the carry of the lowest victim through the guards to the top of
the chain.

We time the filter alone with ``scripts/ooc.sh``::

    scripts/ooc.sh sl_ghost_filter build/ghost/ooc 107 rtl/core/sl_ghost_filter.v

LUT counts are the placed ``TRELLIS_COMB`` cells, carry chains included.
Each row adds the changes it names to the row above it (seed 1).

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - FF
     - EBR
     - Fmax (MHz)
   * - release after 16 cycles
     - 3,347
     - 2,967
     - 3
     - 126.3
   * - release after 12 cycles
     - 3,350
     - 2,935
     - 3
     - 125.1
   * - expired count as in the rules (countdown per slot)
     - 3,478
     - 2,999
     - 3
     - 134.9
   * - expiry sweep on the compare table, release ``id`` from a counter,
       payload RAM without bypass and cleared by its reset, 14-bit key,
       candidates combined before the pipeline register
     - 3,131
     - 2,387
     - 3
     - 119.4
   * - tag bits compared in pairs
     - 3,006
     - 2,387
     - 3
     - 118.9
   * - verdict two cycles after entry, release decided from the status bit
     - 2,876
     - 2,333
     - 3
     - 135.6
   * - stamp window and expiry from the top bits of the difference, borrow
       in LUTs
     - 2,656
     - 2,334
     - 3
     - 138.3
   * - sweep applied to the valid bits in the compare cycle, valid and
       status bits as flip-flops with synchronous clear and enable,
       ``gone`` set from a one-hot release index, masks of the new segment
       joined two layers at a time, held bits for the expired count
     - 2,480
     - 2,341
     - 3
     - 139.9
   * - key compares of four slots in one carry chain, victim term in the
       chain, status written one cycle after the verdict, held bits set by
       the table write, masks and keys cleared by reset
     - 2,426
     - 2,342
     - 3
     - 121.4
   * - window borrow left to the mapper, expiry borrow in two steps
     - 2,383
     - 2,342
     - 3
     - 128.3

Seed 2 of the last row reaches 123.8 MHz with the same cell counts.

The counters are not read in the images, so synthesis removes them there.
With the counter ports left open (a wrapper around the filter, the same
command) the filter takes 1,978 LUTs and 2,086 FFs at 127.8 MHz, against
2,286 LUTs and 2,085 FFs before the last three rows.

Forms that came out larger, placed:

- the expiry test on a carry chain per slot, 2,520 LUTs against 2,480,
  because of the feed-in and feed-out of each chain
- the five counters in one carry chain with ``rst`` as the guard, 2,463
  against 2,426
- the population counts taken straight from the kill and expiry vectors,
  without their event registers, 2,445 LUTs and 2,292 FFs but 88.6 MHz
- the window borrow in kept 1-bit steps, or the expiry result chosen
  between two top-bit tests by the borrow, 2,384 to 2,464 LUTs

Most of what is left is the duel against 32 slots. Taking one part out of
the last row and placing the rest gives its share:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT for 32 slots
   * - tag compare of the shared hit (four 6-bit tags)
     - 474
   * - key compare (eight chains, victim term included)
     - 585
   * - stamp window
     - 107
   * - counters, their population counts, held and event bits
     - 405

The other 812 LUTs hold the expiry test, the masks and the victim (about 11
per slot), the verdict, the release bookkeeping and the late kills (about 8
per slot), and the write decoder. The duel alone thus needs about 1,500
LUTs for 32 slots while every rule is kept exactly, so the filter stays
well above its share of the customer's estimate (1,200 LUTs). The payload
takes three EBRs against two in the architecture's budget. The critical
path runs from the new segment's tags through the tag compare and the
victim into a key chain.

The flip-flop count has not moved. The compare table holds 1,536 of them
(48 bits per slot), and every bit is read in every cycle, so it cannot move
to RAM. The ring of release indexes and the held bits take the place of the
release decoder and the countdowns, and the event registers in front of the
population counts keep the count paths short.

Verification
~~~~~~~~~~~~

The reference (``ghost_reference``) applies the rules to each entering
segment at once, against the full history, and only delays the effects to
their cycles: late kills by four cycles, releases by ``RELEASE`` (12),
counters by six. For the expired count it keeps a second valid bit per slot
that a kill clears only when its verdict takes effect. ``formal/ghost/run.sh``
compares the filter with it in two ways, runs the checks side by side, and
exits non-zero unless every check passes and every planted fault is caught.
A check that times out (600 s) leaves no verdict and fails.

- A bounded model check (sby, ``abc bmc3``) at ``HISTORY`` 4, ``TAG_BITS`` 2
  and ``CHI2_BITS`` 1, 17 cycles deep from reset, with every input free
  (including ``rst``, ``phase`` and ``core_bx``). It proves the ports equal
  for every input sequence of that length. A segment entering in the first
  cycle after reset (cycle 1) has its verdict take effect in cycle 5 and is
  released in cycle 13. The fifth segment (cycle 5 at the earliest) wraps
  the four-slot ring, so releases after the wrap are covered. A kill
  decided by a segment entering in cycles 10 to 12 is a late kill of that
  first segment (visible from cycle 14) and reaches the late-kill counter
  in cycle 16. Expiry is covered at every sweep, because the stamps and
  ``core_bx`` are free. The four slots make one key chain, so the guards
  between fields are covered. Not covered: a second release after the wrap
  of the 32 release indexes and the wrap of the 7-bit ``id``, which need 33
  and 129 segments, and the shortcuts taken at 32 slots, where a slot is
  its own release index (``shared`` branches), which only the random
  traffic and the unit testbench reach.
- Random traffic in Icarus, compared every cycle: 200,000 cycles at the
  full size and 100,000 cycles at ``HISTORY`` 8. Tags are drawn from four
  values, so most segments duel, stamps lie within 15 BX of ``core_bx``
  with a few stale ones, and ``rst`` is raised about once in 1,000 cycles.
  The run fails if no segment is released or no late kill occurs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bounded check, 17 cycles
     - pass in about 3 minutes
   * - full size, 200,000 cycles
     - no mismatch
   * - ``HISTORY`` 8, 100,000 cycles
     - no mismatch
   * - planted share fault, bounded check
     - counterexample at step 8 (counters)
   * - planted late fault, bounded check
     - counterexample at step 14 (``late_kill_mask``)
   * - planted late fault, 20,000 cycles
     - mismatch from cycle 71 (``late_kill_mask``)

The whole script takes about 3 minutes on two cores.

Each check is shown to fail on a planted fault. The bounded check catches
an entering segment that is blind to the segment one cycle ahead of it, and
both checks catch a ``gone`` bit set one cycle late, so that a kill decided
in the cycle its victim leaves is no longer reported as a late kill. That
fault first shows at step 14, beyond the reach of a 14-cycle check. A
release that ignores the status bit makes the bounded check fail as well
(counterexample at step 13, ``out_valid``), and so does a bounded check
cut short by its time-out.

A complete proof is still open. A bounded check 18 cycles deep passes but
takes close to six minutes. PDR (``abc pdr``) at ``HISTORY`` 4 did not
converge in 15 minutes, and we have not written the invariants that a
k-induction would need (the filter's pipeline, table and counters tied to
the reference's state two to six cycles earlier).
