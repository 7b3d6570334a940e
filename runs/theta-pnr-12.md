# Theta image, twelfth place and route

Theta RTL and flow of 38e8e33: every core count copy takes its own
falling-edge sample of the BX toggle and count and forms its own load
enable; the output groups' count copies are left out of `link_out`, which
with them had 23 FF tiles beside 13 LUT RAM tiles and never legalised; the
flow moves every FF that sits in the tile of a LUT RAM whose write address
it drives before routing (`constraints/ram_address_hold.py`; the last commit changes only its
docstring). The chamber
filter's replay changes only phi: `scripts/netlist_compare.py` finds the
theta netlist of 38e8e33 equal to that of 49caa6c (94,057 cells). Four
seeds side by side without `--timing-allow-fail`, beside four phi
placements and a CI run:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   56890 /   83640   68.0%
  TRELLIS_FF     47811 /   83640   57.2%
  TRELLIS_RAMW     996 /   10455    9.5%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

A first set of four seeds on 7583a79, before the `link_out` change, spent
80 minutes in strict legalisation and was stopped.

## Clocks

| Clock | Target (MHz) | 2907dbd, seed 1 | 291bf63, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 80 | 77.71 | 76.36 | **71.11** | **79.38** | 80.37 | **79.10** |
| `rx_clk` | 120 | 126.47 | 125.91 | 132.15 | 134.81 | 134.57 | 128.27 |
| `tx_clk` | 120 | 143.70 | 185.56 | 187.20 | 187.83 | 184.81 | 200.20 |
| `sys_clk` | 125 | 171.67 | 168.15 | 180.25 | 172.65 | 172.32 | 174.22 |
| `bx_ref` | 40 | 52.31 | 46.39 | 49.66 | 50.31 | 50.50 | 49.78 |

Router1 took 1,617, 5,807, 1,515 and 1,536 s on seeds 1 to 4. Seed 3
meets every clock and its bitstream was packed; nextpnr stopped on the
missed clock after writing the routes of seeds 1, 2 and 4.

The half-period load enable of the falling-edge sample is off the worst
paths of every seed. All four worst `core_clk` paths now run from a
link-to-core buffer at the left edge into a grouping compare about 30 to
40 columns to the right, the path of seed 2 of 291bf63. Seed 1:

```
clk-to-q  0.40  0.40 Source input_group[2].link_to_core.rd_data_TRELLIS_FF_Q_2.Q
routing   2.58  2.97 Net hit[118] (27,78) -> (65,78)
setup     0.00 14.06 Source core.sl_pair[2].front.sl[0].front.grouping.snap0_TRELLIS_FF_Q_23.DI
4.40 ns logic, 9.66 ns routing
```

The grouping's compares are spread along its 13-row region, so two
further routes of 1.1 to 1.7 ns follow the hit inside the grouping. A
second hit register at the SL front's input, with the buffer read one core
cycle earlier, would take the long route out of the compare path without
changing the latency; it was not built.

Every one of the 12,297 shell cells is in its region on every seed
(`shell_placement.py`).

## Hold and crossings

| Crossing | Bound (ns) | 291bf63, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | 1.967 | 1.858 | 1.817 | 2.044 | 2.078 |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.493 | 2.262 | 2.326 | 2.321 | 2.123 |
| `bx_ref` to `core_clk`, longest | 5.750 | 4.744 | 1.365 | 1.657 | 1.418 | 1.948 |
| `bx_ref` to `core_clk`, shortest | -5.519 | 0.779 | 0.633 | 0.633 | 0.633 | 0.633 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | 0.957 | 0.990 | 0.908 | 0.922 | 0.937 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.973 | 0.941 | 0.908 | 0.941 | 0.914 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | 5.653 | 6.832 | **7.425** | 7.095 | 6.940 |
| `core_clk` to `tx_clk`, core-to-framer buffer | 7.330 | 3.184 | 3.089 | 2.864 | 3.221 | 2.850 |
| Hold within one clock, worst slack | 0 | -0.037 | 0.059 | 0.059 | 0.059 | 0.059 |

Every synchronizer is confirmed on every seed, and every crossing is
within its bound on seeds 1, 3 and 4. On seed 2 the link-to-core buffer
of one group takes 7.425 ns against 7.33, a miss of 0.095 ns. The
`bx_ref` to `core_clk` paths now
end at the count copies' own falling-edge registers, 1.4 to 1.9 ns against
4.7 to 4.9 at 291bf63. Hold is met after the assumed 0.30 ns uncertainty
on every seed: the worst write address of a LUT RAM has 0.078 ns, and the
worst paths are FF to FF shifts in the receivers' aligners. The other
misses of the check are the SDRAM, Ethernet and status crossings, which
the image does not contain yet.

## Against the figures before the repairs

`core_clk` on the committed seed, seed 1, must stay at or above the 77.71
MHz of 2907dbd. It does not: seed 1 reaches 71.11 MHz on the hit route
above, which depends on where the placer puts a grouping inside its
region. Seed 3 meets 80 MHz with every clock, crossing and hold, and
seeds 2 and 4 miss by 0.6 and 0.9 MHz on the same kind of path.

## Not run

The second hit register and tighter grouping regions were not tried.

The placement of seed 1 is in `runs/theta-pnr-12-placement.png`.
