# Theta image, fourth place and route (exploratory)

Theta RTL after the logic-cell round (the same logic at ed9c657 and
7d91b96), synthesized with the flow of this record's commit, which adds
`dfflegalize -mince 2` (specification, FF control sets: clock enables of a
single FF are built as logic). Command, from a clean build folder:

```
make pnr IMAGE=THETA SEED=1 PNR_FLAGS=--timing-allow-fail
```

The record is exploratory: `--timing-allow-fail` let nextpnr write the
image although `core_clk` and `rx_clk` missed.

## Without and with the enable folding

| Netlist | Logic cells | One-FF CE signals | Router1 |
|---|---|---|---|
| ed9c657, flow without `-mince` | 51,142 (61.1%) | 737 | a few hundred arcs left after 5,100 s of routing, stopped |
| same logic, flow with `-mince 2`, seed 1, first machine | 51,688 (61.8%) | 0 | routed in 1,410 s |
| 7d91b96, flow with `-mince 2`, seed 1, second machine | 51,688 (61.8%) | 0 | routed in 3,623 s |

The first two rows are runs of an earlier round whose logs were lost with
its machine; their figures were taken from the logs while the runs were
going. The third row is this record's run: the same logic-cell count and
the same clock figures as the second row, but it shared
the machine with eight to eleven other nextpnr runs and took 2.6 times as
long. Packing and placement took about 13 minutes of the 74.

The theta image of bbd6b4d, at 69.0% of the logic and with 193 one-FF
enables, had routed in 18 minutes (run record "Theta image, third place
and route"). The round's netlist at 61% stalled, and routed once the
enables were folded, at 546 logic cells.

## Figures

```
  TRELLIS_COMB   51688 /   83640   61.8%
  TRELLIS_FF     46911 /   83640   56.1%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

| Clock | Target (MHz) | bbd6b4d (third record) | This run |
|---|---|---|---|
| `core_clk` | 80 | 71.86 | **67.39** |
| `tx_clk` | 120 | 144.49 | 179.99 |
| `rx_clk` | 120 | 128.42 | **112.75** |
| `sys_clk` | 125 | 174.70 | 170.77 |
| `bx_ref` | 40 | 179.63 | 151.86 |

`core_clk` misses by 2.34 ns. Its worst path (14.84 ns, 2.28 ns of logic,
12.56 ns of routing) runs inside the back end of chamber 3: from a query
register of the coordinate stage through the late-kill table's lookup tree
at (94,20) to (88,23), then by routes of 2.29, 3.51 and 2.41 ns through the
scheduler's take decision at (63,37), (36,87) and (47,87) to the write
enable of its identifier RAM at (47,45). The placer has spread this one
back end over most of the die's height; out of context the unit met
107 MHz.

`rx_clk` misses by 0.54 ns. Its worst path (8.87 ns, 7.03 ns of routing)
starts at the rx phase register of the time base at (48,65), passes the
phase-0 decode of group 0's aligner at (32,61) and a 2.64 ns route to the
lane aligners of group 3 at (4,78).

## Hold and crossings

`scripts/routed_check.py` (run by `make pnr`) found no hold miss: the
worst hold slack is 0.059 ns after the assumed 0.30 ns uncertainty, in
each of `core_clk`, `rx_clk` and `tx_clk`. It lists five misses:

- `bx_ref` to `rx_clk` (BX toggle, count): 3.524 ns against 3.170 ns, from
  the toggle to an enable of the rx count register.
- `core_clk` to `rx_clk` (divider check mark): 1.130 ns against 1.080 ns.
- The SDRAM read-data, Ethernet receive and status crossings of the
  specification, which the image does not contain yet.

The `bx_ref` to `core_clk` crossing reaches 5.897 ns against its 12 ns
bound, and the link-to-core buffer 6.980 ns against 7.330 ns.

## Not run

Further seeds, and the image without `--timing-allow-fail`.
