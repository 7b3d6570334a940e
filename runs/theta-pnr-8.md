# Theta image, eighth place and route

Theta RTL of 2907dbd with every repair of this round: the scheduler asks
the late-kill table about the held items of its input entry, and the
table's early queries share one copy of the next cycle's records. The
theta design is the same at 011d37c, whose later commits change the phi
chamber filter, documents and the flow only for phi. Flow of 2907dbd and
011d37c: the shell regions and the grouping regions of the seventh route
(run record "Theta image, seventh place and route"). Four seeds side by
side, without `--timing-allow-fail`, on a machine that also ran four phi
placements (two stopped early), a CI run and unit benches:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   57636 /   83640   68.9%
  TRELLIS_FF     47363 /   83640   56.6%
  TRELLIS_RAMW     996 /   10455    9.5%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

The held-item queries grew the image by 1,656 logic cells over 73e0b4d,
about what four theta back ends out of context show (406 LUT4 and 16
distributed RAM cells each).

## Clocks

| Clock | Target (MHz) | 73e0b4d, seed 1 | 73e0b4d, seed 2 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 80 | 79.68 | 75.17 | **77.71** | **72.63** | not routed | not routed |
| `rx_clk` | 120 | 134.66 | 132.24 | 126.47 | 134.43 | not routed | not routed |
| `tx_clk` | 120 | 172.86 | 183.12 | 143.70 | 131.93 | not routed | not routed |
| `sys_clk` | 125 | 159.31 | 169.55 | 171.67 | 176.27 | not routed | not routed |
| `bx_ref` | 40 | 52.52 | 51.54 | 52.31 | 51.71 | not routed | not routed |

Seeds 1 and 2 routed in 4,291 s and 2,406 s of router1. nextpnr stopped
on the missed clock after writing the route, so no bitstream was packed.
Seeds 3 and 4 were still routing when the session's runs had to end, with
40,461 arcs left after 5,745 s of router1 on seed 3 and 23,564 after
5,731 s on seed 4. Their placer estimates of `core_clk` were 66.48 and
53.63 MHz, against 63.91 and 53.75 MHz on seeds 1 and 2, which routed to
77.71 and 72.63 MHz.

The hit into a grouping, the worst path of the seventh route's seed 1, is
no longer the worst on either seed. Both now start at a copy of the core BX
count that the placer put at the right edge. On seed 1 (12.87 ns, 2.81 ns
of logic) copy 14 at (113,35) feeds ghost filter 0 at (36,16) through a
4.51 ns route. On seed 2 (13.77 ns, 2.90 ns of logic) copy 17 feeds back
end 3's selection queue, which the placer put in the band of rows 47 to 49
at the left edge, between `rx_base` and `link_in0`:

```
clk-to-q  0.40  0.40 Source time_base.core_count[17].count_TRELLIS_FF_Q_1.Q
routing   4.69  5.08 Net core_bx_copy[205] (117,43) -> (17,47)
routing   1.32 12.03 Net core.ghost[7].filter.out_valid_..._Z[3] (8,49) -> (25,49)
routing   1.26 13.47 Net core.ghost[7].filter.out_valid_..._Z[2] (25,49) -> (7,49)
2.90 ns logic, 10.87 ns routing
```

The count copies are left to the placer (`FOLLOW` in
`constraints/floorplan_shell.py`) so that each sits beside the units it
feeds, but copies 14 and 17 sat at the right edge with a load at the left.
Which units each copy feeds was not traced. The back ends and ghost
filters have no regions. This is the path that the seventh
route's seed 2 showed as well, from a ghost filter to a back end of group
3, so the next region to try is one per group for the ghost filters, the
back end and the count copies that feed them.

`sys_clk` ends inside `clocking` (the supervisor's own logic) on both
seeds, and every one of the 12,194 shell cells is in its region on both
(`shell_placement.py`).

## Hold and crossings

Hold is met on both seeds (worst 0.059 ns after the assumed 0.30 ns
uncertainty) and every synchronizer is confirmed.

| Crossing | Bound (ns) | 73e0b4d, seed 1 | 73e0b4d, seed 2 | seed 1 | seed 2 |
|---|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | **4.555** | **3.845** | **4.370** | **3.972** |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.457 | 2.365 | 2.812 | 2.342 |
| `bx_ref` to `core_clk`, shortest | 0.731 | **0.640** | 0.779 | **0.640** | 0.769 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | 0.957 | 0.941 | 0.778 | 0.922 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.941 | 0.922 | 0.918 | 0.930 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | 4.663 | 4.508 | 5.986 | 6.156 |
| `core_clk` to `tx_clk`, core-to-framer buffer | 7.330 | not recorded | not recorded | 5.021 | 5.685 |

The `bx_ref` to `rx_clk` count misses on every route with the shell
regions so far. The check's other three misses are the SDRAM, Ethernet and
status crossings, which the image does not contain yet.

## Against the figures before the repairs

Before the repairs of this round and the previous one, the theta image
reached 70.12 and 74.05 MHz on `core_clk` (fce6267, seeds 1 and 2) and met
`sys_clk` on every route. Seed 1 of this route, at 77.71 MHz, is above both.
Seed 2, at 72.63 MHz, is below the 74.05 MHz of seed 2 then. `sys_clk` is
met on both seeds (171.67 and 176.27 MHz).

## Not run

Seeds 3 and 4 to the end of routing, and with them their timing, hold,
crossing and shell-placement checks. No bitstream was packed, since no
seed met `core_clk`. The regions per group for the ghost filters, back end
and count copies were not tried.
