# Theta image, ninth place and route

Theta RTL of 5fcb288, the theta core of 2907dbd with two changes to the
BX counter and one to the count copy that feeds the slot BX. The flow is
the one of 2907dbd, with the shell regions and the grouping regions. Four
seeds ran side by side without `--timing-allow-fail`, on a machine that
also ran out-of-context routes of another unit and our own benches:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   57603 /   83640   68.9%
  TRELLIS_FF     47388 /   83640   56.7%
  TRELLIS_RAMW     996 /   10455    9.5%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

## Causes in the routes of 2907dbd

The `bx_ref` to `rx_clk` miss was in the load enable of the rx count.
Written as the last branch of an if-else chain, the count loaded in phase 2
only when the toggle had not changed, so the toggle fed the enables of
both `next` and `count`. Synthesis named the count's enable LUT after the
pattern phase lead, and the name rule `time_base.rx_` put it in `rx_base`.
The count registers are named after the aligner nets they feed, so they
were in `link_in0`. On seed 1 the path ran from the toggle at (13,59)
through the change test at (12,59) to the enable LUT at (4,49) and back
to a count register at (21,60), 4.37 ns. Seed 2 had the same LUT at (4,49)
and its end at (23,52), 3.97 ns.

The shortest `bx_ref` to `core_clk` path was `bx_toggle` at (58,48) into
the M input of `core_sample` one tile away: 0.329 ns clock to out and 0.311
ns of route, 0.640 ns against 0.231 ns hold plus 0.50 ns uncertainty. The
core sampled on the rising edge that falls on every `bx_ref` edge, so the
bound was met only if the route happened to be long enough.

The worst `core_clk` path of seed 1 started at core count copy 14 at
(113,35), which fed back end 0 at the left edge. The copy also fed the
slot BX adder of output group 0 at (119,47), and the placer put it between
its loads.

## Changes

| Change | Commit |
|---|---|
| The core takes `bx_toggle` and `bx_count` on its falling edge (`core_fall_toggle`, `core_fall_count`), 6.25 ns from every `bx_ref` edge. The rising edge loads the copies on the same edge as before. The crossing row is now "6.25 ns either way" | 5dffa66 |
| The rx `next` follows `source` on every rx edge and `count` loads in phase 2 alone, so the toggle reaches only its sampler and the phase register | 5dffa66 |
| The slot BX is rebuilt from the output group's count copy (22 to 25), so the back end's copy has no load at the output edge | 5fcb288 |

The copies never differ, so the last change is bit-exact. The two counter
changes give the same count on every edge while the rx BX has its three
cycles. They differ only when the toggle changes in rx phase 2, which the
divider check already reports as a wrong divider phase. The time-base unit
testbench (33,752 checks), the top-level bench (33 of 33 runs, both
images), the routed check test and the four-state run (both images, 0
unknown outputs) pass at 5fcb288.

## Clocks

| Clock | Target (MHz) | 2907dbd, seed 1 | 2907dbd, seed 2 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 80 | 77.71 | 72.63 | **76.26** | **78.63** | **72.44** | **68.66** |
| `rx_clk` | 120 | 126.47 | 134.43 | 137.38 | 136.07 | 130.01 | 134.55 |
| `tx_clk` | 120 | 143.70 | 131.93 | 130.11 | 141.60 | 130.11 | 148.85 |
| `sys_clk` | 125 | 171.67 | 176.27 | 171.29 | 176.71 | 182.65 | 173.52 |
| `bx_ref` | 40 | 52.31 | 51.71 | 49.95 | 49.37 | 49.33 | 49.60 |

Router1 took 3,078 s on seed 1, 8,516 s on seed 2, 8,110 s on seed 3 and 2,890 s on seed 4.
nextpnr stopped on the missed clock after writing each route, so no
bitstream was packed.

Seed 2 reaches 78.63 MHz, the best theta figure since 73e0b4d, but seed 1
is 1.45 MHz below the 77.71 MHz of 2907dbd, so the seed 1 figure is not
held. Seeds 2 and 3 needed well over twice the router1 time of seeds 1
and 4, most of it on the last thousand arcs. Its worst path
(13.11 ns, 2.19 ns of logic) stays inside back end 0. The unit sits at the
left of the bottom edge, but 542 of its cells, among them the scheduler's
best-item registers, were placed in the far right corner:

```
routing   2.54  8.34 Net core.theta.chamber_back[0].back.scheduler.in_best_LUT4_A_Z[0] (45,2) -> (98,3)
routing   3.12 11.64 Net core.theta.chamber_back[0].back.scheduler.in_best_LUT4_A_Z_L... (98,3) -> (32,3)
2.19 ns logic, 10.92 ns routing
```

On seed 4 (14.56 ns, 2.02 ns of logic) the path runs from ghost filter 6
at (96,28) to back end 3's selection queue at (19,48), between `rx_base`
and `link_in0`, and on to (31,80). This is the path of the eighth route's
seed 2. The count copies are gone from both worst paths. What is left is
the spread of the ghost filters and back ends, which still have no
regions.

`theta-pnr-9-placement.png` is seed 1, in the colours of the seventh route's picture.

Every one of the 12,216 shell cells is in its region on every routed seed
(`shell_placement.py`).

## Hold and crossings

| Crossing | Bound (ns) | 2907dbd, seed 1 | 2907dbd, seed 2 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | **4.370** | **3.972** | 1.936 | 1.941 | 1.909 | 2.003 |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.812 | 2.342 | 2.135 | 2.183 | 2.267 | 2.200 |
| `bx_ref` to `core_clk`, longest | 12.000, now 5.750 | 6.363 | 6.110 | 4.844 | 4.837 | 4.854 | 4.897 |
| `bx_ref` to `core_clk`, shortest | 0.731, now -5.519 | **0.640** | 0.769 | 0.772 | 0.637 | 1.132 | 0.763 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | 0.778 | 0.922 | 0.941 | 0.922 | 0.967 | 0.922 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.918 | 0.930 | 0.941 | 0.973 | 0.943 | 0.922 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | 5.986 | 6.156 | 4.879 | 4.581 | 4.583 | 4.625 |
| `core_clk` to `tx_clk`, core-to-framer buffer | 7.330 | 5.021 | 5.685 | 5.561 | 4.876 | 5.116 | 4.792 |
| Hold within one clock, worst slack | 0 | 0.059 | 0.059 | 0.058 | 0.059 | 0.059 | **-0.037** |

The `bx_ref` to `rx_clk` crossing now has 68 ends, the sampler, phase and
`next` registers of the four copies, and no path leaves its input region.
The `bx_ref` to `core_clk` crossing has 13 ends, both falling-edge
registers in `clocking`. Its longest path does not start in `clocking`,
because Yosys merges `bx_count` with the `source` register of a tx copy
(same data and reset), and that register sits in an output region:

```
bx_ref to core_clk, 4.844 ns
  from time_base.tx_count[3].source_TRELLIS_FF_Q_11/Q
  to   time_base.core_fall_count_TRELLIS_FF_Q_4/M
```

It meets 5.75 ns on every seed with at least 0.85 ns to spare. Before, the
same merge gave the core copies their count from the right edge against
12 ns.

Seed 4 misses hold inside `core_clk` on four write-address pins of one
LUT RAM in back end 1's scheduler, fed from a register of the unit's
coordinate stage (0.680 ns against 0.267 ns hold plus 0.30 ns
uncertainty, -0.037 ns). The path is within the back end and does not
involve the changes of this round. nextpnr does not repair hold, so such
a path is left to the placement. The other misses of the check are the
SDRAM, Ethernet and status crossings, which the image does not contain
yet.

## Not run or left open

- No bitstream was packed, since no seed met `core_clk`.
- The worst `core_clk` paths of seeds 2 and 3 were not traced.
- The regions per group for the ghost filters and back ends were not
  tried. Each group's two ghost filters and back end need about 7,000 LUT4
  (875 tiles full, about 1,100 at the fill limit). The band of the die
  beside groups 1 to 3, right of the groupings, has about 1,480 tiles, so
  such regions need a new layout for the whole core and a placement trial.
- `bx_count` is not kept apart from the tx copies, so the core's count
  still crosses the die from an output region. A `keep` on it would hold
  it in `clocking`. This was not built.
