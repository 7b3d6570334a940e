# Theta image, tenth place and route

Theta RTL of 291bf63 with every repair of this round: the BX counter
changes of the ninth route (run record "Theta image, ninth place and
route"), the late-kill table's lookups and the scheduler's 32-way reads in
tile groups, and the scheduler without kill ports. The phi filter records
of 82a5670 came later and do not reach theta: `scripts/netlist_compare.py`
finds the theta netlist of 2ce1d2d equal to the one routed here (93,535
cells), and finds the netlist of the ninth route different. Flow of
291bf63, with the shell regions and the grouping regions. Four seeds side
by side without `--timing-allow-fail`, beside four phi placements, a CI run
and the theta seeds 2 and 3 of the ninth route:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   56783 /   83640   67.9%
  TRELLIS_FF     47396 /   83640   56.7%
  TRELLIS_RAMW     996 /   10455    9.5%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

The tile lookups took 820 logic cells off the ninth route's 57,603, and
the theta back end out of context went from 3,833 LUT4 at 108.79 MHz to
3,632 LUT4 at 114.81 MHz (seed 1).

## Clocks

| Clock | Target (MHz) | 2907dbd, seed 1 | ninth, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 80 | 77.71 | 76.26 | **76.36** | **74.78** | **74.62** | **71.10** |
| `rx_clk` | 120 | 126.47 | 137.38 | 125.91 | 139.55 | 131.70 | 134.79 |
| `tx_clk` | 120 | 143.70 | 130.11 | 185.56 | 182.42 | 184.74 | 185.08 |
| `sys_clk` | 125 | 171.67 | 171.29 | 168.15 | 169.41 | 174.98 | 159.85 |
| `bx_ref` | 40 | 52.31 | 49.95 | 46.39 | 47.74 | 47.45 | 47.40 |

Router1 took 8,308, 3,541, 5,635 and 4,425 s on seeds 1 to 4.
nextpnr stopped on the missed clock after writing each route, so no
bitstream was packed.

The worst `core_clk` path of seed 2 (13.37 ns, 4.31 ns of logic) runs
from the link-to-core buffer of group 2 at the left edge into a grouping
compare placed in the middle of the die:

```
clk-to-q  0.40  0.40 Source input_group[2].link_to_core.rd_data_TRELLIS_FF_Q_23.Q
routing   3.13  3.52 Net hit[118] (25,74) -> (73,73)
4.31 ns logic, 9.07 ns routing
```

On seeds 1, 3 and 4 the worst path is new with the falling-edge sample
of the ninth route. The compare of `core_fall_toggle`, taken on the falling core edge,
with `core_sample` drives the load enable of every core count copy, so it
has half a core period, 6.25 ns, and took 6.55, 6.70 and 7.03 ns (seeds
1, 3 and 4) to an enable of an output group at the right edge. Seed 4:

```
clk-to-q  0.40  0.40 Source time_base.core_fall_toggle_TRELLIS_FF_Q.Q
routing   1.05  2.16 Net time_base.core_fall_toggle_LUT4_D_Z (57,44) -> (65,49)
routing   4.69  7.03 Net time_base.core_load (65,49) -> (122,91)
0.75 ns logic, 6.28 ns routing
```

A copy of the falling-edge register and the compare beside each group of
count copies would keep this path short, at the price of more ends on the
`bx_ref` crossing. It was not built.

Every one of the 12,203 shell cells is in its region on every routed seed
(`shell_placement.py`).

## Hold and crossings

| Crossing | Bound (ns) | 2907dbd, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | **4.370** | 1.967C | 2.154 | 131.70C | 1.983 |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.812 | 2.493C | 2.543 | 184.74C | 2.244 |
| `bx_ref` to `core_clk`, longest | 5.750 (12.000 before) | 6.363 | 4.744 | 4.856 | 4.882 | 4.852 |
| `bx_ref` to `core_clk`, shortest | -5.519 (0.731 before) | **0.640** | 0.779 | 1.159 | 0.776 | 0.943 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | 0.778 | 0.957 | 0.922 | 0.941 | 0.917 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.918 | 0.973 | 0.937 | 0.937 | 0.914 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | 5.986 | 5.653 | 6.604 | 5.809 | 7.297 |
| `core_clk` to `tx_clk`, core-to-framer buffer | 7.330 | 5.021 | 3.184 | 3.194 | 3.276 | 3.071 |
| Hold within one clock, worst slack | 0 | 0.059 | **-0.037** | 0.017 | 0.059 | **-0.037** |

Every crossing of the image is within its bound on every routed seed, and
every synchronizer is confirmed. The other misses of the check are the
SDRAM, Ethernet and status crossings, which the image does not contain
yet. Seeds 1 and 4 miss hold by 0.037 ns, after the assumed 0.30 ns
uncertainty, on the write-address pins of distributed RAMs (on seed 4 of
the grouping of SL pair 0, fed from `forming_slot`, 0.680 ns against 0.267
ns hold). nextpnr does not repair hold, so such a path is left to the
placement; the ninth route's seed 4 missed by the same amount on another
RAM.

## Against the figures before the repairs

`core_clk` on the committed seed must stay at or above the 77.71 MHz of
2907dbd. It does not: seed 1 reaches 76.36 MHz, limited by the
half-period load enable above, which the falling-edge sample that mends
the `bx_ref` crossings brought in. `sys_clk` is met on every seed. The
`bx_ref` to `rx_clk` count, which missed its bound on every route with the
shell regions before, is now within it, and so is the shortest `bx_ref`
to `core_clk` path.

## Not run

No bitstream was packed, since no seed met `core_clk`. The regions per group for the ghost filters and back ends and
the per-group falling-edge sample were not tried.

The placement of seed 1 is in `runs/theta-pnr-10-placement.png`.
