# Back ends out of context, filter readings by the scheduler

The phi chamber filter no longer sends kills through two lanes. Each
history slot keeps a loser bit and a better-sharer record per segment,
and the scheduler reads the filter about both items of the look entry
before every handoff and last look. The first version read four slots per
cycle (both banks, the scheduler's input item and the item behind it) and
missed 107 MHz on seed 1 at 100.53 MHz, with the over bit of the
candidate's own record as a chain over the 16 slots behind the key
comparison:

```
clk-to-q  0.40  0.40 filter.item_TRELLIS_FF_Q_54.Q
logic     0.18  2.44 filter.better_..._CCU2C_COUT_CIN_...
logic     0.18  6.02 filter.next_present_..._LUT4_Z.F
setup     0.00  9.95 filter.s2_over_TRELLIS_FF_Q.DI
```

A tree of groups of four brought it to 109.02, 107.11 and 111.36 MHz at
7,093 LUT4. The two items nearest the scheduler then took their records
from three stages that carry every candidate's record from its verdict,
in place of two 16-way readings. With the scheduler selecting a bank's
record before the table queries, seed 1 fell to 105.15 MHz:

```
clk-to-q  0.40  0.40 filter.read_record_TRELLIS_FF_Q_13.Q
logic     0.18  2.33 scheduler.reading.record0_LUT4_Z_2.F
logic     0.18  7.16 table_of_kills.query[7].genblk1.every.lookup0.tree.found_LUT4_Z.F
setup     0.00  9.51 scheduler.reading.dead_bank_TRELLIS_FF_Q_1.DI
```

The selection moved to the filter's reading register, where the
scheduler's write decision only steers a multiplexer in front of a
flip-flop. The table queries start from that register.

All runs: `OOC_SEED=n bash scripts/ooc.sh chamber_back_phi OUT 107
rtl/core/chamber_back_phi.v rtl/core/chamber_filter.v
rtl/core/global_coords.v rtl/core/late_kill_table.v
rtl/core/output_scheduler.v`, and the same with `chamber_back_theta` and
`rtl/core/theta_select.v`, one nextpnr thread each.

| RTL | LUT4 | FF | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|
| phi, efef559 (kill lanes) | 5,641 | 2,285 | 116.50 | 101.69 | 111.21 |
| phi, four slot readings, over bit in a chain | 7,012 | 2,753 | 100.53 | 103.17 | not run |
| phi, four slot readings | 7,093 | 2,753 | 109.02 | 107.11 | 111.36 |
| phi, records in flight, selection in the scheduler | 6,776 | 2,840 | 105.15 | not run | not run |
| phi, 559565a | 6,776 | 2,840 | 114.42 | 114.34 | 115.92 |
| theta, main at 4200cde | 3,824 | 1,536 | 111.32 | | |
| theta, 559565a | 3,833 | 1,506 | 108.79 | | |
| theta, 4c1aeab (tile lookups) | 3,632 | 1,506 | 114.81 | | |

The phi back end meets 107 MHz on all three seeds and grows by 1,135
LUT4 and 555 FF, about 4,500 LUT4 in the phi image, which was at 97.9% of
the device's logic cells at 2907dbd. The image was not synthesized or
placed with this change.

Theta leaves the reading off. In its synthesized netlist the table and
the selection are identical cell for cell. The coordinates lose the 16
flip-flops of `filter_kills`, and the scheduler has 9 LUT4 more and 14
flip-flops fewer, because its `filter_cancels` and `filter_kill_misses`
counters, at zero in theta, were kept alive by the kill ports' kept
wires before. The theta unit testbench passes on vectors that differ from
those of 4200cde only by the dropped counter. Seeds 2 and 3 of theta were
not run.

## Filter area at unchanged function

The filter's growth sat in the next state of the record flip-flops,
where the candidate's own record and the received ids were multiplexed
in front of every slot, and in the two 16-way readings. We measured the
parts by mapping the filter alone with one part tied off: after the
first step the readings with the received records took about 960 LUT4,
the received ids in them 365, and later the own record's two id trees
205 and the updates of the records in flight 138 LUT4 and 21 CCU2C. We
split each slot's record into the own part, one 19-bit distributed RAM
word per slot written at the verdict, and the received part, flip-flops
that load the verdict's bus with an enable, and join the two only at the
readings. A received record then holds the better sharer's slot number
and the readings look its id up in a RAM copy of the ids, which the own
record also reads by the encoded slot of its sharer in place of two
AND-OR trees. Last, the records in flight take their updates from the
verdict stage's slot vectors instead of comparing keys and ids.

Each step passed `bash tb/unit/run.sh chamber_back filter_port
chamber_late crowded_kill scheduler_kill` with only the listed misses of
filter_port (four dense and eight sharers cases), and `scripts/lint.sh
PHI` was clean. Planted in copies of the design (the first four at
007bece, the rest at 1000c9b), these faults failed the benches: no
bypass of a slot number loaded in the reading's cycle (filter_port), no
over bit on a second received sharer (chamber_back and filter_port), no
bypass of the own record written in the reading's cycle (chamber_back),
the SL3 sharer's slot in place of the SL1 one for the own id
(chamber_back and filter_port), the SL1 id copy read for a received SL1
record (chamber_back and filter_port), SL1 and SL3 swapped in a flight
update (filter_port) and a flight update that ignores the duel
(chamber_back and filter_port). Letting a second received sharer
overwrite the first slot number passed every bench, and is equivalent,
because the over bit it sets blocks the record. At 1000c9b the phi
back-end vectors of three more seeds (`model/vectors/chamber_back.py OUT
--image phi --seed n`, n 11 to 13) also passed in Verilator.

```
clk-to-q  0.40  0.40 Source filter.item_TRELLIS_FF_Q_48.Q
logic     0.18  7.87 filter.above0_at_LUT4_Z_1_C_LUT4_B.F
logic     0.18  8.65 filter.s2_over_TRELLIS_FF_Q_DI_LUT4_Z_1.F
setup     0.00  8.77 filter.s2_over_TRELLIS_FF_Q_1.DI
```

| RTL | LUT4 | FF | RAMW | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|---|
| phi, 559565a | 6,776 | 2,840 | 100 | 114.42 | 114.34 | 115.92 |
| phi, 08e50a0 (own record in RAM) | 6,196 | 2,824 | 110 | 116.01 | not run | not run |
| phi, 769d5fc (received by slot) | 6,080 | 2,728 | 118 | 116.27 | not run | not run |
| phi, 007bece (own id by slot) | 5,882 | 2,728 | 122 | 113.86 | 116.67 | 117.52 |
| phi, 1000c9b (flight by slot vectors) | 5,856 | 2,711 | 122 | 113.99 | 119.88 | 116.04 |

LUT4 is `TRELLIS_COMB`. The RAMW figure of 559565a is the `DPR16X4`
count of its Yosys map, not a nextpnr report. The filter alone maps to
1,796 LUT4, 177 CCU2C, 22 DPR16X4 and 1,277 FF, against 2,496, 198, 0
and 1,439. The phi back end loses 920 LUT4, about 3,700 in the image.
The phi image was not synthesized or placed, and theta was not run again
because its map is the same cell for cell.
