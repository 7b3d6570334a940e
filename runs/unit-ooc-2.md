# Units out of context with the image flow

Every unit timed alone again after the flow changed (synchronous resets of
fewer than eight FFs folded into logic, Yosys's own carry map, unread carry
outputs trimmed; `scripts/ecp5_flow.sh` of commit 04d5a58), on the RTL of
commit bbd6b4d, seed 1, `--placer static`, one nextpnr thread each:

```
OOC_SEED=1 bash scripts/ooc.sh link_rx_logic OUT 160 rtl/link/link_rx_logic.v rtl/link/link_lane.v rtl/link/crc7.v
OOC_SEED=1 bash scripts/ooc.sh sl_front_pair OUT 107 rtl/core/sl_grouping.v rtl/core/sl_laterality.v \
    rtl/core/sl_fit.v rtl/core/sl_front.v rtl/core/lat_table_pair.v rtl/core/sl_front_pair.v
OOC_SEED=1 bash scripts/ooc.sh sl_ghost_filter OUT 107 rtl/core/sl_ghost_filter.v
OOC_SEED=1 bash scripts/ooc.sh matcher OUT 107 rtl/core/matcher.v
OOC_SEED=1 bash scripts/ooc.sh chamber_refit OUT 107 rtl/core/chamber_refit.v
OOC_SEED=1 bash scripts/ooc.sh chamber_back_phi OUT 107 rtl/core/chamber_back_phi.v rtl/core/chamber_filter.v \
    rtl/core/global_coords.v rtl/core/late_kill_table.v rtl/core/output_scheduler.v
OOC_SEED=1 bash scripts/ooc.sh chamber_back_theta OUT 107 rtl/core/chamber_back_theta.v rtl/core/theta_select.v \
    rtl/core/global_coords.v rtl/core/late_kill_table.v rtl/core/output_scheduler.v
```

| Unit | LUT | FF | EBR | MULT | Fmax (MHz) | Target |
|---|---|---|---|---|---|---|
| `link_rx_logic` | 1,160 | 1,232 | 0 | 0 | 176.90 | 160 |
| `sl_front_pair` | 8,237 | 5,748 | 15 | 24 | 111.59 | 107 |
| `sl_ghost_filter` | 2,444 | 2,342 | 3 | 0 | 125.68 | 107 |
| `matcher` | 2,968 | 2,069 | 8 | 0 | 118.19 | 107 |
| `chamber_refit` | 2,363 | 1,692 | 2 | 12 | 115.58 | 107 |
| `chamber_back_phi` | 3,241 | 1,900 | 2 | 2 | 110.77 | 107 |
| `chamber_back_theta` | 2,518 | 1,410 | 6 | 2 | 115.00 | 107 |

Every unit meets its target on this seed (107 MHz is a third above the
80 MHz core clock, 160 MHz a third above the 120 MHz rx clock); the SL
front pair and the phi back end have 4.3% and 3.5% left. The ghost filter with the
folding but our carry map (flow of commit dff1d5f) gave 2,429 LUTs and
124.69 MHz. Seed 2 was not run with this flow.
