# Theta image, fifth place and route (exploratory)

Theta RTL of fce6267, which cuts the two worst paths of the fourth theta
route (run record "Theta image, fourth place and route"): the back end's
scheduler now takes its late-kill answer from a register, and each input
group has its own copy of the rx phase and count. Flow of 3005624.
Commands, from a clean build folder:

```
make pnr IMAGE=THETA SEED=1 PNR_FLAGS=--timing-allow-fail
make pnr IMAGE=THETA SEED=2 PNR_FLAGS=--timing-allow-fail
```

Both runs routed with router1, in 3,328 s (seed 1) and 2,932 s (seed 2)
of routing, sharing the machine with four to six other nextpnr runs.
`--timing-allow-fail` let nextpnr write the images although clocks
missed.

```
  TRELLIS_COMB   52739 /   83640   63.1%
  TRELLIS_FF     46972 /   83640   56.2%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

| Clock | Target (MHz) | 7d91b96, seed 1 | fce6267, seed 1 | fce6267, seed 2 |
|---|---|---|---|---|
| `core_clk` | 80 | 67.39 | **70.12** | **74.05** |
| `rx_clk` | 120 | 112.75 | 123.96 | **116.10** |
| `tx_clk` | 120 | 179.99 | 180.18 | 187.44 |
| `sys_clk` | 125 | 170.77 | 163.83 | 153.28 |
| `bx_ref` | 40 | 151.86 | 127.03 | 104.81 |

The back-end path is gone from the top of both reports. The worst
`core_clk` path on both seeds now starts at a hit register of a
link-to-core buffer and runs into the compare chains of an SL front's
grouping: on seed 1 from (48,47) to (116,6) through a 5.30 ns route, on
seed 2 from (41,80) to (115,91) through 4.17 ns, each with about 4.3 ns of
logic. This was also the worst path of the third theta route. The static
placer keeps the buffers near the receivers at the left edge and puts
the SL fronts at the right.

`rx_clk` meets its target on seed 1 and misses by 0.28 ns on seed 2. The
worst path on both seeds now starts at a group's own rx sampler and runs
inside that group's aligner. Before, it ran from the shared phase
register through group 0's aligner into the lane aligners of group 3.

## Hold and crossings

`scripts/routed_check.py` finds no hold miss on either seed (worst
0.058 ns after the assumed 0.30 ns uncertainty). The crossings it bounds
moved with the placement:

| Crossing | Bound (ns) | 7d91b96, seed 1 | fce6267, seed 1 | fce6267, seed 2 |
|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | **3.524** | **3.962** | 2.949 |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.899 | 2.809 | **3.735** |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | **1.130** | **1.107** | 0.922 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.918 | 0.957 | 0.957 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | 6.980 | **7.380** | 6.601 |

nextpnr does not time these crossings, so each route lands them where the
placement puts the registers, and the per-group copies did not by
themselves keep the `bx_ref` to `rx_clk` crossing within its bound. The
check's other three misses are the SDRAM, Ethernet and status crossings
of the specification, which the image does not contain yet.

## Not run

Further seeds, and the image without `--timing-allow-fail`.
