# Theta image, second place and route (exploratory)

Theta RTL of commit 3fad6a9, which gives every unit its own copy of the
core BX count, phase and reset, and every output group its own tx phase
finder and reset. The first theta route lost most of its core and tx
delay on the routes from the single time-base registers. Command, as
before:

```
bash scripts/pnr.sh THETA 2 --timing-allow-fail
```

Placement took 12.5 minutes and routing 39 minutes (router1, 335,742
arcs). The run met every clock, so `--timing-allow-fail` changed nothing,
but the run is still counted as exploratory.

```
  TRELLIS_COMB   79322 /   83640   94.8%
  TRELLIS_FF     52404 /   83640   62.7%
  DP16KD            64 /     208   30.8%
  MULT18X18D       104 /     156   66.7%
```

| Clock | Target (MHz) | First run, 709ee23 | This run, 3fad6a9 |
|---|---|---|---|
| `core_clk` | 80 | 69.91 | **82.52** |
| `tx_clk` | 120 | 106.20 | 141.40 |
| `rx_clk` | 120 | 128.97 | 122.94 |
| `sys_clk` | 125 | 169.06 | 175.07 |
| `bx_ref` | 40 | 318.07 | 282.01 |

The worst `core_clk` path (12.12 ns) is now inside a ghost filter: the
release decision through six LUT levels to the output reset of the
payload EBR, with 9.8 ns of routing, two routes of 2.3 ns among them.
`core_clk` has 0.4 ns of margin, too little for the phi image.

The routed check (`scripts/routed_check.py`) found no hold miss: the worst
hold slack is 0.059 ns after the assumed 0.30 ns uncertainty, on
two-register synchronizers and shift registers. It found one bound
missed:

```
  launch         capture   ends  longest   limit  shortest   limit
  bx_ref pos     tx_clk     116    6.093   3.170     3.606  -2.939  MISS
  bx_ref pos     rx_clk      41    3.068   3.170     0.886  -2.938
  bx_ref pos     core_clk   377    7.572  12.000     0.966   0.731
```

The four tx copies sit by the framers at the right edge and sample
`bx_toggle` and `bx_count` from the time base at the left edge. Commit
c1a6ebd gives each tx copy its own toggle and count on `bx_ref`, so that
this crossing is local. The check's other three misses are crossings of
the specification that the image does not contain yet (SDRAM read data,
Ethernet receive, core status into `sys_clk`), which it reports by
design.

Not run: seeds 1, 3 and 4; the check of the fix above on a routed image.
