Design review
=============

The architecture was reviewed before any design work by reviewers who had no
part in it, and again after the interfaces were fixed. Each row below is a
fault shown with a concrete case, the fix we adopted, and the test or run
that covers it. The status column says whether that test or run exists and
passes in the commit that carries this table.

Severity: S is a fault that breaks a requirement in normal operation, M one
that breaks it under errors, limits or mode changes, and L one that weakens a
margin or a check.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 22 10

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - 1
     - A muon 1 mm from the SL1 wires and 10 mm from the SL3 wires finishes
       its SL1 segment about 6.6 BX after its SL3 segment. Pairing on arrival
       BX misses the pair, and about two thirds of single muons lose the
       chamber primitive.
     - S
     - Pair on fitted t0 (present and previous crossing), hold each SL's
       filtered segments for 16 BX, stamp the pair with its later segment.
     - Model test with SL1 and SL3 segments 0 to 8 BX apart; the same case at
       the top level.
     - both pass
   * - 2
     - In a quiet SL, muon B's tags repeat muon A's 64 BX later while A is
       still in the history, so A kills B.
     - S
     - Tags are arrival BX modulo 64. An entry whose newest hit is 32 BX or
       more older than the entering segment's takes no part in a duel, and
       entries expire at 40 BX.
     - Two muons exactly 64 BX apart at low occupancy, model and testbench.
     - both pass, both images
   * - 3
     - Two laterality hypotheses of one group, fitted in consecutive cycles,
       both survive, and a ghost that is killed still kills a real segment.
     - S
     - Entering segments also duel the segments ahead of them in the
       pipeline, kills are addressed by slot and generation, and a kill takes
       effect only if the killer survives.
     - Twin hypotheses in consecutive cycles and a ghost overlapping two
       tracks; formal equivalence of the pipelined filter with a
       one-segment-per-step reference.
     - cases pass; equivalence bounded at 17 cycles, unbounded proof open
   * - 4
     - Receivers and core leave reset through separate synchronizers, so
       their BX counts start k BX apart and the latency is 32 + k BX.
     - S
     - One BX counter on ``bx_ref``, cleared only by ``PLL_BX`` lock and loaded
       by every domain at its own BX phase.
     - Pin-to-pin latency after every single-domain reset and recovery, with
       the release time swept across one BX.
     - resets and recovery pass at 32 BX; sweep open
   * - 5
     - CLKDIVF can start on either ECLK edge, so for about one cable phase in
       six the latency alternates between 32 and 33 BX.
     - S
     - Check the divider phase against ``bx_ref`` after every start and restart
       it until the wanted phase comes up. Assign frames to a BX by pattern
       phase plus offset. Bound the minimum and maximum routed delay of the
       ``bx_ref`` captures.
     - Repeated recoveries with random divider phases in the testbench, and
       the crossing check on the routed design.
     - testbench passes; routed check not built
   * - 6
     - A clean track's fourth hit asks for about 8.6 fits and the rated input
       for about 2.2 fits per BX, against one fit per BX.
     - S
     - Two fits per BX per SL (12 multipliers each), squares of the chi-square
       in LUTs, candidates ordered with 4-hit groups first and hypotheses in
       rank order.
     - Model fit rate and drop count at 40 Mhits/s per SL; the full-length
       Verilator run at the same rate.
     - model figure; the 40,000-BX run of the release passes both images
   * - 7
     - A 32-entry filter core takes about 2,070 LUTs and a 2,048 x 16
       laterality table about 3,700, against 1,200 each.
     - M
     - Laterality table in EBR, and the LUT budget fixed from out-of-context
       synthesis of every unit.
     - Out-of-context synthesis of each unit; placed utilization of the phi
       image.
     - every unit timed; the image does not fit yet
   * - 8
     - After a core-only reset the next register toggle completes at once with
       stale data. A write that timed out during BX loss runs later and again
       on retry. A spy FIFO reset on one side reads 27 stale entries.
     - M
     - Per-domain ready levels, an immediate error while not ready, the
       handshake held in reset with its domain, tagged transfers, and the spy
       FIFO reset on both sides with the capture marked interrupted.
     - Register-bus protocol model-checked; each case in the testbench with an
       access in the first cycle after ready returns.
     - model checked; RTL open
   * - 9
     - With a 1 ms PLL reset pulse and a long lock time, recovery takes about
       16 ms against 10 ms.
     - M
     - No PLL reset unless relock times out. The lock time is taken from the
       device data sheet and the arithmetic recorded in the specification.
     - Recovery time in the testbench with the PLL model's lock time at its
       typical and maximum figures.
     - typical passes (0.30 ms); maximum not run, and it misses 10 ms
   * - 10
     - SDRAM read data is valid from about 9.4 to 12.6 ns after the launching
       edge, and no ``sys_clk`` edge falls in the capture window.
     - M
     - Capture on ``sdram_rd_clk``, shifted about 130 degrees, with the
       assumed figures marked in the interface budget.
     - SDRAM model with tAC and tOH delays in the testbench, and the budget
       checked against the routed I/O delays.
     - not built
   * - 11
     - An output CRC-4 with a zero seed passes a line held low during BX loss,
       and a slipped frame passes one time in 16.
     - L
     - Seed 0xF, and the frame bits are checked on every BX.
     - A stopped output and a slipped frame at the downstream receiver model.
     - model and unit tests pass
   * - 12
     - True dual-port EBRs are at most 18 bits wide, so a shared chamber C
       table takes 30 EBRs, not 25.
     - L
     - Budget corrected to 168 of 208 EBRs.
     - Placed utilization.
     - synthesis gives 124 EBRs; placement open
   * - 13
     - The theta image had no queues for the later chi-square category.
     - L
     - The theta two-chamber selection uses the same category queues.
     - The queue ordering test runs in both images.
     - model tests pass

Interface review
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 22 10

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - 14
     - After a BX clock loss the counter restarts at a phase unrelated to the
       sender's 8-BX pattern. The stored link offsets then stamp hits up to
       7 BX wrong while CRC and frame bits stay good, in seven of eight lock
       phases.
     - S
     - After each lock, before the core is released, the counter's low three
       bits are set from group 0's received pattern phase plus its offset. The
       offsets are kept in ``sys_clk``, where a link reset does not clear them.
     - Recovery with every lock phase in the testbench, latency measured.
     - one lock phase per run passes; sweep open
   * - 15
     - A muon close to the wires in layers 0 and 2 has drift times of about
       0, 16, 0 and 16 BX. With one hit per BX on the link its hits arrive at
       BX 0, 1, 16 and 17, and a 16-BX store has lost the first by the time
       the last arrives.
     - S
     - The hit store keeps 24 BX of arrivals (the drift limit plus the
       sender's 8-BX queueing limit), and the 16-BX drift limit is applied to
       the hits' own time fields. Tags modulo 64 still name one hit across
       the history's span.
     - Model test with exactly that track.
     - passes; the RTL matches the model
   * - 16
     - A 3-hit segment leaves the ghost filter after its 8-BX hold before the
       4-hit segment that shares its hits enters, so one muon gives two
       primitives.
     - S
     - Late kills, by slot and generation, cancel held SL segments, queued and
       refitting pairs and held primitives. A kill that arrives after the slot
       was sent is counted.
     - Model test of that case, and the late-kill counters in the testbench.
     - model and unit tests pass
   * - 17
     - SDRAM read data captured on ``sdram_rd_clk`` reaches the next
       ``sys_clk`` edge 5.1 ns later, but the crossing check bounds it by
       8 ns, so a 6 ns route passes and corrupts spy data.
     - M
     - The crossing is listed as a related-clock crossing, and the whole path
       (clock to output, routing, setup, skew) is checked against 5.1 ns, with
       hold.
     - Crossing check on the routed design.
     - not built
   * - 18
     - The host repeats a write whose reply was lost. A second spy capture
       starts and overwrites the first, and a late duplicate of an old write
       restores an old value.
     - M
     - The engine stores the last sequence number and its reply. A repeat
       returns the stored reply without executing, and older numbers are
       discarded.
     - Register-bus protocol model with loss, duplication and reordering.
     - model checked; RTL open

Faults found after the theta layout
-----------------------------------

These faults were found by working cases through the documents and the RTL
after the theta image had been placed and routed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 30 22 10

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - 19
     - A killer 55 entries after its victim late-kills it, and the segment
       that gets the victim's ``id`` back is refused by the late-kill table.
     - S
     - None needed: a rival 33 or more entries later no longer finds the
       victim in the ghost filter's history. The output chapter's bound is
       corrected to 32 entries and 52 BX, above the 48-BX record life.
     - Model tests of every killer position at three entry rates; the ghost
       filter vectors at history depths 31 and 32.
     - pass; no RTL bench runs the whole case
   * - 20
     - In a theta group, chamber 0's segment A is held for slot s, then
       late-killed, and chamber 1's segment B for the same slot loses to it
       at the scheduler input. An empty slot leaves. The same follows when
       B loses first and A is killed later.
     - S
     - Each scheduler entry keeps the best item and a runner-up. Both are
       asked of the late-kill table at the handoff, and the runner-up is
       sent when the best is cancelled. A third item dropped at a full
       entry whose two items are both cancelled is still lost and counted
       in ``crowded_losses``.
     - ``tb/unit/scheduler_kill`` drives both back ends with its own
       expected words; model tests; back-end vectors.
     - pass
   * - 21
     - In phi, candidate A beats candidate B in the chamber filter, and A's
       SL segment is then late-killed. B's primitive is lost.
     - S
     - A loser's kill waits until its slot is due and is withheld when the
       late-kill table names its killer. A later-stamped killer that is
       killed after the loser's slot has left still costs the loser.
     - ``tb/unit/chamber_late``; model tests; back-end vectors.
     - pass
   * - 22
     - Group 0 aligns after the supervisor's 2 ms time-out. The core runs
       without the counter alignment, and primitives leave 33 or 34 BX
       after their newest hit until the BX clock is next lost.
     - M
     - The supervisor goes back to the counter alignment from ``S_RUN``
       when group 0 aligns late, holding the core and tx in reset.
     - ``tb/unit/late_align``; supervisor unit testbench.
     - pass
   * - 23
     - ``tx_rst`` is released so that the next rotated phase is 1. Every
       output group sends an empty frame with frame bit 1 before the first
       frame at the time base's pattern phase.
     - M
     - The framer sends zeros until the reader's first load after reset.
     - Top-level bench: every release in every run, and a run that
       releases tx in each of the 24 ``tx_clk`` cycles of 8 BX.
     - pass
   * - 24
     - A domain reset rises inside the setup window of a BX buffer write.
       The slot address and the stored valid bit see different values, and
       the framer sends a primitive 6 BX late with a valid CRC.
     - M
     - The buffers take the write-side reset through a register of the
       write clock, and the core reset is asserted on ``core_clk``.
     - ``scripts/reset_check.py`` on both images, with its own test
       designs.
     - pass
   * - 25
     - A crossing without a synchronizer, or with logic behind its first
       stage, passes the routed crossing check. The pattern phase lead of
       group 0 feeds its first stages into the alignment logic.
     - L
     - The routed check confirms the first stage of every asynchronous
       crossing. The BX counter's alignment inputs pass two flops before
       any logic.
     - ``tests/routed_check.py`` with planted faults; routed check of the
       theta layouts.
     - test passes; every synchronizer confirmed on theta seeds 1 and 3
       of 14d3bce
   * - 26
     - In a theta group, A and B hold slot s and are both late-killed
       before a worse item C for the same slot arrives. C loses to the
       runner-up at the input and is dropped, and an empty slot leaves.
     - S
     - The scheduler asks the late-kill table about the two held items of
       the input's entry one cycle ahead, and a named item frees its bank.
       A third item dropped beside two live items that are both cancelled
       later is still lost and counted in ``crowded_losses``.
     - ``tb/unit/crowded_kill``; model tests; back-end vectors.
     - pass
   * - 27
     - In phi, L is due when K beats it at phase 0 of BX s + 29, and K's
       SL1 segment was late-killed a cycle earlier. The fast kill is sent
       without asking the table, and both slots leave empty.
     - S
     - Every kill, fast or deferred, goes through one of two kill lanes,
       and each lane asks the table about its killer together with the
       scheduler's handoff reading.
     - ``tb/unit/filter_port`` (fast-kill set); model tests; back-end
       vectors.
     - pass
   * - 28
     - In phi, two losers of stamp s are due from the same cycle and share
       one kill port. The second kill reaches the scheduler after the
       handoff, and that loser is sent beside its live killer.
     - S
     - The two kill lanes pick two due losers per cycle, each sent on its
       own port. A third loser of one stamp due at the same handoff is
       still sent.
     - ``tb/unit/filter_port`` (shared-port and dense sets); model tests.
     - see README known issue 32
   * - 29
     - The repairs of rows 20 to 28 cost timing and area. Theta fell from
       70.12 and 74.05 MHz on ``core_clk`` to 66.27 and 61.18 MHz, and
       ``sys_clk`` missed on one seed. Phi grew to 79,007 logic cells and
       no longer placed with its chamber-pair halves, and the held-item
       queries add about 1,650 cells to each image.
     - M
     - The shell regions are legalised (each region sized for its FF
       control sets) and applied to theta with grouping regions beside the
       input regions. The early queries share one copy of the next
       cycle's records. The filter finds its sharer slots a cycle earlier.
       The phi halves cover every row they name. Phi, now 81,858 logic
       cells, cannot take the shell regions.
     - Run records of the seventh and eighth theta routes and the sixth
       phi place and route; back-end out-of-context runs.
     - theta ``core_clk`` 77.71 and 72.63 MHz on seeds 1 and 2 of
       2907dbd, ``sys_clk`` met; phi not routed (README known issues 1,
       2, 25, 36)
   * - 30
     - In phi, three losers L1 to L3 of stamp s (six hits, no common
       segment) enter at s + 23 to s + 25 and lose at s + 26 to s + 28 to
       K1 to K3 of stamp s + 1, each sharing one segment with one of them.
       The two kill lanes carry the first two kills, the third arrives
       after the handoff, and a loser is sent in BX s + 32 beside its live
       killer. Older killers (K1, L1, K2, L2, K3, L3 at s + 22 to s + 27)
       and a loser beaten at phase 0 of s + 29 while both lanes are busy
       fail in the same way.
     - S
     - The filter no longer sends kills. Each history slot keeps a loser
       bit, and the scheduler reads the filter about both held items of
       the entry in phase 1 of BX s + 29, by ``cid``, and cancels a dead
       one at the handoff. Any number of losers of one stamp is covered.
     - model tests (three and four losers of one stamp, the last verdict
       before the reading); back-end vectors; ``tb/unit/filter_port``
       (shared and stamp sets, every order of case A and case B, four
       losers)
     - pass
   * - 31
     - In phi, L (stamp s, SL1 a, SL3 b) loses to K1 (stamp s - 1, SL1 a,
       SL3 c) and K2 (stamp s + 1, SL1 d, SL3 b), in either entry order.
       The one killer record of L's verdict names c and d, and a late kill
       of either at phase 0 of s + 27 reprieves L beside the other, live,
       killer.
     - S
     - Each slot keeps a better-sharer record per segment (the other id
       of the first better candidate sharing it, and an over bit for a
       second one), updated by every later verdict. A loser is reprieved
       only when the late-kill table names every recorded id and no over
       bit is set. A loser with two better candidates on one segment is
       never reprieved (chamber filter section, Limits).
     - model tests (both orders, either killer late-killed); back-end
       vectors; ``tb/unit/filter_port`` (sharers set, five orders)
     - pass; the eight sharers cases in which both better candidates of
       one segment are late-killed failed with the record and pass since
       the replay of row 33
   * - 32
     - The exact kill path of rows 30 and 31 costs area and the shell
       regions cost crossings: each phi back end grew from 5,641 to 6,776
       LUT4 and the phi image over the device, and on the theta routes of
       2907dbd the ``bx_ref`` to ``rx_clk`` count took 4.37 ns against
       3.17 and the shortest ``bx_ref`` to ``core_clk`` path 0.64 ns
       against 0.73.
     - M
     - The filter's records moved into distributed RAM and name the
       better candidate by slot, the late-kill lookups and the matcher's
       and refit's kill tests use the logic tile's multiplexers, the core
       takes the BX toggle and count on its falling edge and the rx count
       loads in phase 2 alone.
     - Back-end out-of-context runs; run records of the ninth and tenth
       theta and the seventh phi place and route;
       ``scripts/netlist_compare.py``.
     - theta crossings within their bounds on all four seeds of 291bf63,
       but ``core_clk`` on seed 1 falls to 76.36 MHz through the
       falling-edge sample; phi at 98.6% does not legalise; the phi area
       and theta ``core_clk`` stay open (README known issues 1, 2, 25)
   * - 33
     - In phi, L (six hits, stamp s, SL1 a, SL3 b) loses to K1 (seven hits,
       SL1 a, SL3 c) and K2 (seven hits, stamp s + 1, SL1 a, SL3 e) shares a
       as well. A late kill of c and e at phase 0 of s + 27 leaves every
       slot empty, because the record's over bit blocks the reprieve.
     - S
     - The filter keeps, per slot, which older candidates share a segment
       with it and which of them are better, and a late-kill bit, and
       replays the history in entry order without the late-killed
       candidates (chamber filter section, Replay). There is no record to
       fill up.
     - model tests and ``tb/unit/filter_port`` CHAINS set (two and three
       better sharers of one segment, every subset late-killed, both
       mirrors); the sharers set's eight former misses; back-end vectors
     - pass
   * - 34
     - In phi, L (stamp s) dies to K2 (stamp s - 1, SL1 d, SL3 b); Kx
       (stamp s + 1, SL1 a, SL3 c) beats L on a but dies to K0 (stamp
       s - 1, SL1 x, SL3 c). A late kill of d leaves L dead, because its
       record names Kx, which is itself dead.
     - S
     - The replay of row 33: a better sharer ends L's validity only when it
       survives its own entry, which Kx does not while K0 lives.
     - model tests and CHAINS set (both mirrors, and the reverse case with
       x late-killed as well, where Kx comes out and L does not)
     - pass
   * - 35
     - In phi, L1 and L2 (stamp s) lose to K1 and K2 before C (stamp s,
       worse than both) reaches the scheduler. C is dropped as the third
       item of the slot and both losers are cancelled at the handoff, so
       stamp s leaves empty.
     - S
     - The scheduler reads the filter's replay by ``cid`` at its input, and
       an item read dead ranks below every item that is not, so C takes a
       loser's bank.
     - model tests and CHAINS set (older and newer killers, and C first
       with older killers)
     - pass; with C first and newer killers both losers are still live when
       the second arrives and C is dropped, the third-item loss of the
       output section (eight listed CHAINS misses, model tests marked as
       expected failures)
   * - 36
     - In phi, K1 beats L (stamp s, SL3 b), M (stamp s + 1, worse than L)
       shares b and enters while L is invalid. A late kill of K1's other
       segment reprieves L, and M comes out beside it.
     - S
     - The replay of row 33: with K1 gone L stays valid and M dies at its
       entry, in the replay of every later cycle.
     - model tests and CHAINS set (K1 before or after L, M of stamp s - 1,
       s and s + 1, both mirrors)
     - pass
   * - 37
     - The repairs cost area and timing: the phi image of 82a5670 had
       82,479 logic cells against 71,870 before the kill-path repairs, and
       the theta routes of 291bf63 reached 76.36 MHz on the committed seed
       against 77.71 at 2907dbd, with hold missed by 0.037 ns on LUT RAM
       write addresses.
     - M
     - The filter's replay with relations 10 candidates back and the
       scheduler's answers by ``cid`` replace the records and nine table
       queries; each core count copy takes its own falling-edge sample; the
       flow moves the FFs that address a LUT RAM out of its tile before
       routing.
     - Back-end out-of-context runs; run records of the twelfth theta and
       eighth phi place and route.
     - phi back end 5,717 LUT4 at 115 MHz and more on three seeds, the
       image 81,580 logic cells, still above 71,870 and not placed; theta
       hold met on four seeds and every crossing on three, ``core_clk``
       80.37 MHz on seed 3 but 71.11 on the committed seed 1 (README known
       issues 1, 2, 9, 25)

Changes after the review
------------------------

These changes came after the reviews, from the model and the unit
timing. Each is listed with the cost the model measured.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason and cost
     - Check
   * - Latency allocation rebalanced: SL front 10.5 BX, ghost filter hold
       6 BX, refit 5 BX, margin 0.5 BX (phi)
     - With 7 BX the SL front lost 3.3% to 5.1% of clean muons at full
       link rate. A shorter hold leaves more segments to late kills.
     - model figures; all cases at 32 BX
   * - Matcher keeps the four newest released segments per SL and queues
       only each segment's best partner
     - Cuts the matcher from 23,334 to 4,697 LUTs. A partner is missed once
       four later segments of its own SL were released: phi efficiency
       with pileup of 0.05 per BX falls from 97.2% to 97.1%.
     - model figures; unit testbench
   * - Link offsets programmed for frame age 3
     - The gearing cell adds one rx cycle, so frames are presented one BX
       later than first planned. A frame can move earlier, not later.
     - top-level latency at 32 BX
   * - SL front uses one path finder instead of four, with match lists of
       the two newest matches per layer
     - Only the oldest snapshot with groups left ever stepped, so one finder
       gives the same groups. The two-entry lists and one more admission
       cycle cost 0.16 point of efficiency at full link rate. The pair fell
       from 23,526 to 12,543 LUTs.
     - model figures; unit testbench
   * - The phi back end answers the scheduler's late-kill query a cycle
       ahead
     - The same-cycle lookup limited the unit to 104 MHz on some seeds.
       Costs 155 LUTs.
     - unit testbench; out-of-context timing on three seeds
   * - The phi back end answers the scheduler's late-kill query in the same
       cycle again, from a separate copy of the output item's ids
     - The early query of the row above cost more than the same-cycle one
       once the scheduler's input query was an ordinary lookup. The back
       end keeps 107 MHz on three seeds (113.7 MHz on seed 1).
     - unit testbench; out-of-context timing on three seeds
   * - Storage moved from LUTs into EBR: matcher hit stores and hold record,
       SL queue entries, chi-square tables, refit squares, theta queue
       payloads. The phi image uses 192 EBRs of 208 (estimate 132).
     - The cheapest logic saving of the third area round, about 4,000 LUTs
       in the phi image. It leaves 16 EBRs for the spy FIFO. The matcher's
       EBR read of a slot written in the same cycle is taken from registers.
     - unit testbenches with collision vectors; top-level bench
   * - Core BX count, phase and reset in 26 identical copies, tx count and
       reset in one copy per output group with its own bx_ref toggle and
       count
     - The single registers put 5.9 ns of routing into the worst core path
       of the first theta route, and the tx loop lost 8 ns. With copies the
       theta route meets every clock. Costs about 400 FFs.
     - top-level bench; time-base unit testbench; theta place and route and
       the routed crossing check
