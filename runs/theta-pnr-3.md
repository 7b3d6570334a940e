# Theta image, third place and route (exploratory)

Theta RTL of commit bbd6b4d (third area round, registered multipliers,
kept reset copies, a gear reset per link group), synthesized with the flow
of commit 04d5a58: Yosys's own carry map, synchronous resets of fewer than
eight FFs folded into logic (specification, FF control sets), unread carry
outputs trimmed. Command, from a clean build folder:

```
make pnr IMAGE=THETA SEED=1 PNR_FLAGS=--timing-allow-fail
```

nextpnr took 26 minutes: packing and placement (static placer) about 8,
routing 18.1 (router1, 270,779 arcs). The record is exploratory: `--timing-allow-fail`
let nextpnr write the image although `core_clk` missed. Placement picture:
`theta-pnr-3-placement.png` (SL fronts red, ghost filters orange, back ends
green, receivers purple, rest grey).

```
  TRELLIS_COMB   57688 /   83640   69.0%
  TRELLIS_FF     45955 /   83640   54.9%
  DP16KD           108 /     208   51.9%
  MULT18X18D       104 /     156   66.7%
```

| Clock | Target (MHz) | 3fad6a9 | This run |
|---|---|---|---|
| `core_clk` | 80 | 82.52 | **71.86** |
| `tx_clk` | 120 | 141.40 | 144.49 |
| `rx_clk` | 120 | 122.94 | 128.42 |
| `sys_clk` | 125 | 175.07 | 174.70 |
| `bx_ref` | 40 | 282.01 | 179.63 |

`core_clk` misses by 1.42 ns. Its worst path (13.91 ns, 3.68 ns of logic)
starts at a hit bit of the link-to-core buffer of group 1, placed at
(70,53), which reaches the grouping of SL pair 1 at (112,16) through a
4.14 ns route, runs up the compare chain and leaves it through two more
routes of 1.1 ns and more. The static placer keeps the buffers near the
receivers and spreads the SL fronts over the whole right half of the die.

The routed check (`scripts/routed_check.py`, run by `make pnr`) found no
hold miss: the worst hold slack is 0.059 ns after the assumed 0.30 ns
uncertainty, on shift registers of the SL fit. Every related crossing is
within its bound except the divider-check marks, 1.16 ns to `rx_clk` and
1.36 ns to `tx_clk` against 1.08 ns. The `bx_ref` crossings that missed on
the route of 3fad6a9 are now within bound (2.58 and 2.87 ns against
3.17 ns). The check's other three misses are the SDRAM, Ethernet and status
crossings of the specification that the image does not contain yet.

The same RTL and flow with our own carry map (commit ba7e251's netlist,
seed 1) got nowhere with router1: 94,000 of 269,000 arcs in 40 minutes.
router2 routed that netlist in 8.5 minutes (seed 1, command
`bash scripts/pnr.sh THETA 1 --timing-allow-fail --router router2` at commit
a1276d3), but with `core_clk` at 55.02 MHz, `rx_clk` at 95.41 MHz and
`tx_clk` at 112.66 MHz, four hold misses of -0.037 ns into the write
address of a LUT RAM, and the `bx_ref` crossings over their bounds. On that
route the four tx reset copies were still one register; commit 06ec15a
keeps them apart.

Not run: further seeds, and the image without `--timing-allow-fail`.
