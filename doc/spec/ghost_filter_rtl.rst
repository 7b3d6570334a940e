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
register, an AND-OR over the 32 slots of valid, victim and key result that
gives ``alive``, and per slot one LUT for the enable of the valid flip-flop
(own slot, sweep or kill) and one for its data. Only the shared reset line
reaches the flip-flop's reset.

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

The key compares of eight slots share one carry chain. Each slot takes a
14-bit field, the entry's key against the inverted key of the new segment,
which a register of its own holds so that the chain needs no inverters. A
guard position above each field reads the field's carry on its sum output
and passes a carry of one to the next field. nextpnr adds a feed-in and a
feed-out CCU2C to every chain whose carry enters or leaves through the
fabric, four LUTs per chain, which a chain per slot pays 32 times. The guard
operand is ``s1_valid`` rather than a constant, because synthesis cuts an
adder at constant bits. Without a valid segment the fields compare strictly
(no carry in), and no verdict reads them then. The victim term joins the
key result in the verdict rather than in the chain. This costs a third input
per slot in the AND-OR of ``alive``, about 11 LUTs, and saves a chain
position per slot, 32 cells. The chains then start at flip-flops, so eight
slots per chain meet timing. Sixteen slots per chain reach only 95.1 MHz.

Both stamp tests need only the top bits of a difference, and neither
finishes the subtraction. The borrow into the top bits is formed from the
low bits in LUTs. The window difference is zero in bits 5:4 exactly when
bit 4 of the stamp plus the borrow matches the base and bit 5 matches
after the carry out of bit 4, so the window takes five LUTs per slot. The
expiry difference is 0 to 2 in bits 5:3 exactly when the same bits without
the borrow are 0 to 3, but not 3 without a borrow or 0 with one, which
takes seven LUTs per slot with the phase. A search with z3 over networks
of three LUTs for the top-bit step (the three top stamp bits and the borrow
as inputs, any shared function of ``core_bx`` and ``phase`` on the other LUT
inputs, at least two stamp inputs on the first LUT) found none, so with
this split the test needs at least six LUTs per slot.

Enables take the place of per-slot clears wherever they can. The flow
builds a synchronous reset shared by fewer than eight flip-flops as logic in
front of each of them, so a clear of a single valid bit costs as much as a
LUT of its own. The valid bits, the held bits of the counters and the own
bits of the compare stage therefore keep only ``rst`` on their reset, and
the table is written from a one-hot ring of slots (``s1_write``), which needs
no decoder. The release status is read through a one-hot copy of
``release_id``.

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

Since then the flow builds a synchronous reset shared by fewer than eight
flip-flops as logic, which took the same RTL to 2,444 LUTs. The counters
are not read in the images, so synthesis removes them there, and we now
also place the filter with the counter ports left open (a wrapper around
the filter, the same command), which is the figure that counts for the
images. The rows below add the changes that followed, each to the row
above it (seed 1).

.. list-table::
   :header-rows: 1

   * - Change
     - LUT
     - LUT, counters open
     - FF
     - Fmax (MHz)
   * - previous row, present flow
     - 2,444
     - 2,066
     - 2,342
     - 125.7
   * - one-hot write ring, victim term out of the key chains
     - 2,371
     - 2,040
     - 2,401
     - 143.3
   * - valid bits cleared through their enable
     - 2,469
     - 1,984
     - 2,401
     - 150.1
   * - eight slots per key chain
     - 2,351
     - 1,942
     - 2,401
     - 143.8
   * - window tested from bit 4 and the borrow
     - 2,419
     - 1,912
     - 2,401
     - 145.3
   * - one-hot release index, inverted key register, expiry split at
       bits 4:3
     - 2,353
     - 1,864
     - 2,447
     - 143.0
   * - held bits with the shared reset
     - 2,348
     - 1,862
     - 2,447
     - 143.6

Seed 2 of the last row gives the same cell counts at 133.1 MHz (155.1 and
158.4 MHz with the counters open). With the counters open the filter has
2,191 FFs. The counters take the rest, and their share moves by up to
about 100 cells between netlists that differ only in the datapath, because
the mapper splits the expiry test differently where the held bits read it.
The critical path is now the verdict loop, from ``s2_victim`` through the
AND-OR of ``alive`` to the enable of a valid flip-flop (6.5 ns). Every row
passed the random traffic of the ghost check, and the last row passed the
whole check, the unit testbench and the quick top-level run of both images.

The static placer did not converge on three of the intermediate netlists
at seed 1 (two of the three payload EBRs stayed on one site, 33% RAM
overlap, until the run was stopped). Two of them stored the ``id`` with the
payload, which saves seven LUTs and seven FFs. The cause is not known, so
we left that change out. The last row places at seeds 1 and 2.

Forms that came out larger, placed:

- the expiry test on a carry chain per slot, 2,520 LUTs against 2,480,
  because of the feed-in and feed-out of each chain
- the five counters in one carry chain with ``rst`` as the guard, 2,463
  against 2,426
- the population counts taken straight from the kill and expiry vectors,
  without their event registers, 2,445 LUTs and 2,292 FFs but 88.6 MHz
- the window borrow in kept 1-bit steps, or the expiry result chosen
  between two top-bit tests by the borrow, 2,384 to 2,464 LUTs
- the victim term applied to the key result before the verdict register,
  1,868 LUTs with the counters open against 1,853 without it
- the expiry test as a plain difference (a carry chain per slot), or as a
  one-hot look-up of the top bits, 8 to 16 cells per slot against 7

Most of what is left is the duel against 32 slots. The mapped netlist of
the last row with the counters open (1,862 cells) splits as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells for 32 slots
     - Per slot
   * - tag compare, masks and victim (four 6-bit tags)
     - 608
     - 19
   * - key compare (four chains, feed-in cells not counted)
     - 488
     - 15.25
   * - expiry test
     - 224
     - 7
   * - stamp window
     - 160
     - 5
   * - valid bits, ``alive``, status, ``gone``, late kills and their
       generations, release
     - 314
     - about 10
   * - input stage, ``id`` counters, output and chain feed-in cells
     - 68
     -

Each part is close to the number of LUTs that its inputs need. A tag
compare takes two table bits and two bits of the new segment per LUT, the
key chain one bit per cell, and the stamp tests 12 or 13 inputs each. The
duel alone thus needs about 1,480 cells for 32 slots while every rule is
kept exactly, so the filter stays above its share of the customer's
estimate (1,200 LUTs). The payload takes three EBRs against two in the
architecture's budget.

The compare table holds 1,536 flip-flops (48 bits per slot), and every bit
is read in every cycle, so it cannot move to RAM. The changes of the
second table added 105 flip-flops for the write ring and its enables, the
one-hot release index and the inverted key, which the images have room
for. The ring of release
indexes and the held bits take the place of the release decoder and the
countdowns, and the event registers in front of the population counts keep
the count paths short.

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
