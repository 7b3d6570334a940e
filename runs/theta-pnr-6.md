# Theta image, sixth place and route

Theta RTL of 14d3bce with every repair of this round: the scheduler's
runner-up, the supervisor's late alignment, the framer's start flag, the
registered write-side reset of the BX buffers, the core reset asserted on
`core_clk` and the BX counter's two-flop alignment inputs. The later
commits up to 12802b1 change only phi units and documents. Flow of
12802b1, without `--timing-allow-fail`, four seeds side by side on one
machine that was also running a phi placement, CI runs and unit benches:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   55945 /   83640   66.9%
  TRELLIS_FF     47343 /   83640   56.6%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

The image grew by 3,206 logic cells over fce6267, about what the
runner-up costs four back ends out of context (948 LUT4 each).

| Clock | Target (MHz) | fce6267, seed 1 | seed 1 | seed 3 |
|---|---|---|---|---|
| `core_clk` | 80 | 70.12 | **66.27** | **61.18** |
| `rx_clk` | 120 | 123.96 | 131.42 | 122.58 |
| `tx_clk` | 120 | 180.18 | 153.00 | 166.36 |
| `sys_clk` | 125 | 163.83 | 152.51 | **122.49** |
| `bx_ref` | 40 | 127.03 | 107.19 | 101.92 |

Seed 1 routed in 3,126 s and seed 3 in 6,366 s of router1. nextpnr
stopped with an error on the missed clocks after writing the route, as
intended without the allow-fail option, so no bitstream was packed. Seeds 2
and 4 were stopped unfinished, seed 2 with 4,265 arcs left after 7,988 s
of routing and seed 4 with 33,741 after 8,618 s.

The worst `core_clk` path is the same as in the fifth route on both seeds:
a hit register of a link-to-core buffer at the left edge, by the
receivers, into the compare chain of an SL front's grouping at the right
(seed 1 from (48,62) to (113,4) through a 5.81 ns route, seed 3 from
(35,77) to (98,5) through 6.33 ns). On seed 3 `sys_clk` misses on the
count alignment's done flag, whose second stage the placer put in the
middle of the die (91,61) and the supervisor at the left edge (4,53),
4.14 ns apart. Fixed shell regions would hold both; they are defined but
not applied (run record "Shell regions, first placement of both images").

## Hold and crossings

`scripts/routed_check.py` now confirms the synchronizer of every
asynchronous crossing. It found none missing on either seed, including
the BX counter's `rx_clk` to `bx_ref` inputs, which the fifth route's
netlist failed four times (`lead_meta` three times and `request_sync[0]`).
Hold is met on both seeds (worst 0.059 ns after the assumed 0.30 ns).

| Crossing | Bound (ns) | fce6267, seed 1 | seed 1 | seed 3 |
|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | **3.962** | 2.865 | 2.668 |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.809 | 2.742 | 2.702 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | **1.107** | **1.901** | 0.927 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.957 | 0.937 | 0.936 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | **7.380** | **7.673** | 6.380 |

Seed 3 meets every crossing bound. The other misses of the check are the
SDRAM, Ethernet and status crossings of the specification, which the image
does not contain yet.

## Not run

The bitstream (nextpnr wrote no image with clocks missed), seeds 2 and 4
to the end.
