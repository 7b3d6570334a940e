# Back ends out of context, chamber filter replay

The phi chamber filter now keeps, per history slot, the late kills that
name its candidate and the share and beat relations with the older
entries, and replays the history in every cycle without the late-killed
candidates (chamber filter chapter, Replay). The scheduler reads the
replay and the late-kill bits by `cid`, so the phi late-kill table keeps
one query of its ten. The first version was 6,254 LUT4 against 5,856 at
1000c9b: the records, their readings and nine table queries went, and the
replay, the late-kill bits of 16 slots and the scheduler's answers by
`cid` came in.

All runs: `OOC_SEED=n bash scripts/ooc.sh chamber_back_phi OUT 107
rtl/core/chamber_back_phi.v rtl/core/chamber_filter.v
rtl/core/global_coords.v rtl/core/late_kill_table.v
rtl/core/output_scheduler.v rtl/core/tile_select.v`, one nextpnr thread
each, beside theta place-and-route jobs.

| RTL | LUT4 | FF | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|
| 1000c9b, records read by the scheduler | 5,856 | 2,711 | 113.99 | 119.88 | 116.04 |
| replay, first version, late kills of the cycle inside the valid terms | 6,082 | 2,802 | 96.17 | 92.79 | not run |
| 5673c21, late kills of the cycle last, `reach` kept | 6,254 | 2,818 | 112.32 | 111.41 | not run |
| c8513bd, first-killer distance per slot | 6,232 | 2,819 | 107.27 | 101.22 | 106.80 |
| not committed, input ranks registered a cycle ahead | 6,237 | 2,833 | 95.31 | 101.35 | 97.77 |
| not committed, two ranked comparisons | 6,493 | 2,818 | 105.99 | 104.88 | 100.36 |
| 9df7d6e, replay of 5673c21, answers by slot functions | 6,230 | 2,818 | 111.23 | 110.20 | 103.34 |
| 49caa6c, relations reach 10 candidates back | 5,717 | 2,658 | 115.17 | 115.21 | 117.79 |

LUT4 is `TRELLIS_COMB` as `scripts/ooc.sh` reports it.

The first version's worst path ran from a history id through its
late-kill selection into the valid terms of the replay and on to a
counter:

```
clk-to-q  0.40  0.40 Source filter.history_id1_TRELLIS_FF_Q_1.Q
logic     0.18  2.44 Source filter.kill[13].select0.group[0].step.sixteen_way_Z_LUT4_Z_1.F
setup     0.00 10.40 Source filter.event_entry_TRELLIS_FF_Q_3.DI
```

The late kills of the cycle moved to the last AND-OR tree of each step
(`reach & ~hit`), and `killed_on_entry` counts from the registers one
cycle later. A distance to the first killer per slot in place of the masks
of the slots between two entries gave the same area and no speed. Ranking
the input against the held items with the dead bits folded into two
further comparisons, or registered a cycle ahead, put the filter's
`alive` vector or the scheduler's write decision on the worst path:

```
clk-to-q  0.40  0.40 Source scheduler.reading.held_named_q_TRELLIS_FF_Q_1.Q
setup     0.27  9.44 Source scheduler.slot_ram1.0.3$DPRAM_COMB3.WRE
```

At 9df7d6e seed 3 still ran from the slot order (`newest_below`) through
the `alive` vector to the input's dead answer in 9.68 ns. A present entry
is at most 9 BX past its entry, so with one candidate per BX every entry
that can duel a new candidate is among the 10 before it. Taking relations
with those 10 only (49caa6c) leaves 160 of the 240 slot pairs and drops
the old entry's duel at a write, which took the back end below the size
of 1000c9b and over 107 MHz on all three seeds.

The model and the back-end benches pass at every committed row. The
theta back end was not run again: its netlist is unchanged in function,
and the theta image of 7583a79, whose back end equals that of the last
commit, is in the theta run record of this round.
