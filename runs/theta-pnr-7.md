# Theta image, seventh place and route (exploratory)

Theta RTL of 73e0b4d, which differs from the sixth route (run record
"Theta image, sixth place and route") only in phi units. This is the first
route with the shell regions and the first with theta regions of its own,
so it is exploratory: the back-end RTL is due to change. Flow of cd6935f,
without `--timing-allow-fail`, four seeds side by side on a machine shared
with phi placements, CI runs and unit benches:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
bash scripts/pnr.sh THETA 1 --no-route
```

```
  TRELLIS_COMB   55980 /   83640   66.9%
  TRELLIS_FF     47343 /   83640   56.6%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

## Shell regions

The static placer never left strict legalisation with the shell regions.
Its legaliser has no limit on the attempts for one cell, and two regions
had no legal placement at all. An ECP5 logic tile gives its eight FFs one
clock and one LSR signal, with one inversion and one reset mode, so FFs
that differ in any of these never share a tile. `rx_base` had 4 tiles for
five such control sets and `tx_base` 2 tiles for five. The fill check
counted sites only (47% and 56%), so it passed them.

The two causes suspected in the run record "Shell regions, first placement
of both images" are not it. A `--pre-place` probe found no LUT and FF pair,
carry chain or distributed RAM (932) with cells of two regions once the 27
LUTs beside an FF of another region are left free. HeAP still stops
(`PLACER=heap`, seed 1), after 10,000 attempts on
`time_base.count_next_LUT4_Z_9`. That LUT is one of the 27 left free, and
its FF is constrained to `link_out2`. HeAP looks for the pair's site
around the LUT's spread location, and the pair fits only in the three
columns of that region. The flow uses the static placer, whose search
radius grows to the whole die, so this was not pursued.

The fix gives `rx_base` (2,47)-(4,49) and `tx_base` (122,43)-(124,45), 9
tiles each, and makes the floorplan script count the tiles that each
region's FFs need, one control set per tile, against 80% of its tiles. The
input regions needed 201 of 250 tiles by this count and widen to column 30
(201 of 290). In check mode the old sizes now fail:

```
ERROR: shell regions: region rx_base needs 6 of its 4 tiles for 5 FF control sets, limit 80%
ERROR: shell regions: region tx_base needs 5 of its 2 tiles for 5 FF control sets, limit 80%
```

Every placement of this round legalised, seeds 1 to 4 and the placement-only
run, and `scripts/shell_placement.py` finds all 12,199 shell cells in their
regions on seeds 1 and 2 (it was seen to fail on a copy of the placement with one
`tx_base` FF moved out). The count alignment's done flag and the
supervisor are both in `clocking` now.

## Groupings beside the input regions

Every hit fans out from the core-side register of its link-to-core buffer
into the compare chains of the group's two groupings. Unconstrained, the
placer put the groupings at the far edge (5.8 to 6.3 ns on the hit). The
new `constraints/floorplan_theta.py` keeps the groupings of group 0 above
its input region, in (2,28)-(40,49), and those of groups 1 to 3 to the right
of theirs, in (31,50)-(85,66), (31,67)-(85,79) and (31,80)-(85,93), about
5,320 cells per group. Everything else in the core is left to the placer.
`theta-pnr-7-placement.png` is seed 1 (SL fronts red, ghost filters orange,
back ends green, receivers purple, rest grey).

## Clocks

Seeds 1 and 2 routed in 3,349 s and 5,932 s of router1. nextpnr stopped
on the missed clock after writing the route, so no bitstream was packed.

| Clock | Target (MHz) | 14d3bce, seed 1 | 14d3bce, seed 3 | seed 1 | seed 2 |
|---|---|---|---|---|---|
| `core_clk` | 80 | 66.27 | 61.18 | **79.68** | **75.17** |
| `rx_clk` | 120 | 131.42 | 122.58 | 134.66 | 132.24 |
| `tx_clk` | 120 | 153.00 | 166.36 | 172.86 | 183.12 |
| `sys_clk` | 125 | 152.51 | 122.49 | 159.31 | 169.55 |
| `bx_ref` | 40 | 107.19 | 101.92 | 52.52 | 51.54 |

On seed 1 the worst `core_clk` path is still the hit into a grouping, now
12.55 ns:

```
clk-to-q  0.40  0.40 Source input_group[3].link_to_core.rd_data_TRELLIS_FF_Q_45.Q
routing   2.19  2.59 Net hit[190] (27,89) -> (62,91)
routing   1.47  4.71 Net ...grouping.compare[9].difference_..._S1 (62,91) -> (76,90)
routing   1.65 11.69 Net ...grouping.compare[21].check[2].match (83,91) -> (53,92)
4.36 ns logic, 8.19 ns routing
```

The hit route fell from 5.81 to 2.19 ns. What is left is the spread of the
grouping itself: group 3's region is 13 logic rows high, so its groupings
run along 30 columns, and the compare result comes back 1.65 ns. The region
cannot be made narrower at this fill. An RTL register would cut the path
instead: the link-to-core buffer read one core cycle earlier, with a second
hit register at the SL front's input that the placer puts inside the
grouping, keeps the hit's timing at the grouping and takes the route out of
the compare path.

On seed 2 the hit path is no longer the worst. Its worst path (13.30 ns,
2.19 ns of logic) runs from ghost filter 6's released segment at (93,71) to
back end 3's selection at (92,23) (3.01 ns) and on to (96,80) (2.88 ns). The
ghost filters and back ends have no regions, and the placer spread group
3's over most of the die's height. Keeping each group's ghost filters and
back end together is the next region to try.

`sys_clk` now ends inside `clocking` on both seeds (the supervisor's own
logic, 6.28 ns on seed 1). `bx_ref` fell to about 52 MHz, still above its
40 MHz target. Its worst path
runs from the tx count copy at the right edge to the time base in
`clocking`, back to the right edge, to `clocking` and to an input region
(16.81 ns of routing). The name and neighbour rules put a few `time_base`
LUTs of the count alignment into the edge regions.

## Hold and crossings

Hold is met on both seeds (worst 0.017 ns on seed 1, a DP16KD input, and
0.059 ns on seed 2, after the assumed 0.30 ns uncertainty). Every
synchronizer is confirmed.

| Crossing | Bound (ns) | 14d3bce, seed 1 | 14d3bce, seed 3 | seed 1 | seed 2 |
|---|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | 2.865 | 2.668 | **4.555** | **3.845** |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.742 | 2.702 | 2.457 | 2.365 |
| `bx_ref` to `core_clk`, shortest | 0.731 | not recorded | 0.771 | **0.640** | 0.779 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | **1.901** | 0.927 | 0.957 | 0.941 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.937 | 0.936 | 0.941 | 0.922 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | **7.673** | 6.380 | 4.663 | 4.508 |

The `bx_ref` to `rx_clk` miss runs from group 0's rx count toggle at
(22,56) through one LUT to 16 clock enables that span columns 4 to 27, from
`rx_base` to the far side of `link_in0`, and ends in the aligner at (27,53) on seed 1.
The shortest `bx_ref` to `core_clk`
path misses its lower bound by 0.09 ns on seed 1. The check's other three misses are
the SDRAM, Ethernet and status crossings, which the image does not contain
yet.

## Not run

Seeds 3 and 4 were stopped unfinished, seed 3 with 4,360 arcs left after
6,376 s of routing and seed 4 with 42,244 after 5,945 s. No bitstream was
packed, since no seed met `core_clk`. The phi image was not placed with the
new shell regions here, and the old region sizes were not placed again to
show the loop a second time.
