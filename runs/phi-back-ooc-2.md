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
