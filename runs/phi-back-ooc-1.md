# Phi back end out of context, sharer slots in the compare stage

The phi back end missed 107 MHz on all three seeds after the filter's kill
lanes and the scheduler's held-item queries. On every seed the worst path
was the chamber filter's duel: the sharer's slot was encoded from the
valid bits (or the registered match vector), addressed the record RAM, and
the key comparison on a carry chain then decided `dies` and the valid bits.

```
clk-to-q  0.40  0.40 filter.valid_TRELLIS_FF_Q_5.Q
logic     0.18  3.36 filter.index1_LUT4_Z_3.F
logic     0.18  4.09 filter.record1.0.0$DPRAM_COMB0.F
logic     0.29  5.97 filter.record1.0.3_DO_2_CCU2C_A0$CCU2_COMB1.F
logic     0.18  8.16 filter.dies_LUT4_Z.F
setup     0.00  9.53 filter.valid_TRELLIS_FF_Q.DI
```

The compare stage now encodes the sharer among the valid entries of the
other slots and registers the slot. It takes the slot of the candidate
ahead instead when that candidate survives and shares the segment, which
its `dies` tells within the cycle. The record read in the verdict stage
then starts from a flip-flop. Cycle behaviour and the model are unchanged.

All runs: `OOC_SEED=n bash scripts/ooc.sh chamber_back_phi OUT 107
rtl/core/chamber_back_phi.v rtl/core/chamber_filter.v
rtl/core/global_coords.v rtl/core/late_kill_table.v
rtl/core/output_scheduler.v`, one nextpnr thread each.

| RTL | LUT4 | FF | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|
| f516e4b (held-item queries) | 5,611 | 2,276 | 104.96 | 105.73 | 103.19 |
| efef559 (sharer slots) | 5,641 | 2,285 | 116.50 | 101.69 | 111.21 |

The target, 107 MHz on seed 1 and on one of seeds 2 and 3, is met. Seed 2
misses it with a path in the scheduler that the change does not touch:

```
clk-to-q  0.40  0.40 scheduler.look_stamp_TRELLIS_FF_Q_3.Q
logic     0.18  1.62 scheduler.tag_ram1.3.1$DPRAM_COMB1.F
logic     0.18  7.66 scheduler.handoff_send_LUT4_Z.F
setup     0.29  9.83 scheduler.slot_TRELLIS_FF_Q_3.LSR
```

Seed 3 is limited by the filter's entry query, shared with kill lane 1,
through the late-kill table to `accept` (8.99 ns), and seed 1 by the
filter's pick of the second due slot (8.58 ns).

An earlier form that read the records in the compare stage and compared
the candidate ahead's key there as well reached 107.97, 106.47 and
110.36 MHz at 5,662 LUT4, and was not kept.

The theta back end does not contain the filter. Its RTL of f516e4b gave
3,824 LUT4, 1,536 FF and 111.32 and 111.71 MHz on seeds 1 and 2. Its
seed 3 and the whole images were not run.
