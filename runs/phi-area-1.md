# Phi image, area and region plans at 94.5%

The repairs of the fifth round took the phi image to 79,007 logic cells
(94.5% of the device), and its chamber-pair halves no longer legalised.
This round broke the image down by unit and kind to look for cuts that
keep every unit bit-exact, and placed it with seven region plans, three
and then four side by side, to find one that legalises at this size. No RTL was changed, so every figure below is
of the same netlist.

## Netlist

The phi netlist of `scripts/pnr.sh PHI 1` on the RTL of 974d6d6, which
73e0b4d leaves unchanged (synthesis key `7f8112c769db290e`, the folder
that the fifth round's run 2 used). nextpnr packs it to:

```
  TRELLIS_COMB   79007 /   83640   94.5%
  TRELLIS_FF     63355 /   83640   75.7%
  DP16KD           200 /     208   96%
  MULT18X18D       152 /     156   97%
  TRELLIS_RAMW    1180 /   10455   11%
```

## Area by unit

`python3 scripts/unit_area.py build/pnr/PHI-7f8112c769db290e/dttp_top.json`
counts logic cells as nextpnr does (LUT4 one, CCU2C two, DPR16X4 six). It
finds 77,783 of the 79,007 cells in the Yosys netlist. The other 1,224 are
the carry feed-in cells that nextpnr adds while packing.

| Unit | Count | Logic cells | LUT4 | CCU2C cells | DPR16X4 cells | FF | Customer estimate |
|---|---|---|---|---|---|---|---|
| Link receiver and link-to-core buffer | 4 | 3,926 | 3,240 | 206 | 480 | 6,134 | 3,200 |
| Hit grouping (`sl_grouping`) | 8 | 14,067 | 6,515 | 5,056 | 2,496 | 6,748 | 11,200 |
| Laterality and SL fit | 8 | 9,130 | 2,762 | 6,080 | 288 | 11,692 | 9,600 |
| SL front pair, rest | 4 | 400 | 400 | 0 | 0 | 4 | |
| SL ghost filter | 8 | 15,019 | 10,987 | 4,032 | 0 | 17,272 | 9,600 |
| Matcher | 4 | 9,113 | 6,101 | 2,532 | 480 | 7,150 | 8,000 with the refit |
| Chamber refit and shared C table | 4 | 8,351 | 3,495 | 4,856 | 0 | 6,316 | |
| Chamber back end | 4 | 16,526 | 12,590 | 912 | 3,024 | 7,220 | 4,800 |
| Output groups | 4 | 808 | 376 | 120 | 312 | 408 | 3,200 with the spy buffer and SDRAM |
| Time base, supervisor, clocking | 1 | 443 | 339 | 104 | 0 | 411 | 2,800 with Ethernet and the register bus |
| Carry feed-in cells (nextpnr) | | 1,224 | | | | | |
| Total | | 79,007 | 46,805 | 23,898 | 7,080 | 63,355 | 52,400 |

The back end splits into four parts, three of which are being mended for
their kill paths while this record is written:

| Back-end part, four back ends | Logic cells | LUT4 | CCU2C cells | DPR16X4 cells | FF |
|---|---|---|---|---|---|
| Output scheduler | 7,183 | 4,431 | 256 | 2,496 | 972 |
| Late-kill table | 4,816 | 4,816 | 0 | 0 | 2,348 |
| Chamber filter | 3,814 | 3,022 | 264 | 528 | 2,693 |
| Global coordinates | 713 | 321 | 392 | 0 | 1,207 |

The largest groups of cells by the net they drive, over all instances:

| Unit | Net | Logic cells | What it is |
|---|---|---|---|
| grouping | `compare[].difference` | 4,952 | the 24 age compares, 25-bit subtractions in carry chains |
| grouping | `compare[].check[]` | 2,304 | the placed decode, 12 LUTs per age |
| ghost filter | `chain[].sum` | 3,904 | key compare of 32 slots, eight per carry chain |
| ghost filter | `duel[].hit[].pair_equal` and `layer_match` | 4,096 | tag compare of 32 slots, 16 LUTs per slot |
| ghost filter | `duel[].window_*` and `expiry_*` | 3,072 | stamp window and expiry of 32 slots |
| matcher | `pairing[].usable` | 1,828 | the pair checks of each chamber's lookup stage |
| refit | `lookup[].column[].selection` | 1,920 | 30 late-kill selections of 32 ways per refit |
| refit | `row[].tree` | 1,576 | the three sum rows |
| back end | `scheduler.occupied` | 1,275 | entry occupancy |
| back end | `table_of_kills.stream[].record[].same` and `.set` | 1,280 | late-kill records |

## Cuts looked for

We looked for the kinds of cut that leave every unit's behaviour at its
ports unchanged:

- Duplicated logic. A search of the netlist for cells of one type with
  the same parameters and the same inputs found 320, all FFs: copies of
  the BX count and reset bits that the units keep apart on purpose. No
  LUT is duplicated, since Yosys merges them.
- `(* keep *)` attributes. Every one left in the RTL either guides the
  mapper to a LUT structure that is smaller than its own (ghost filter
  duels, matcher slot decode and generation test, grouping list sizes,
  late-kill table, chamber filter) or keeps an FF copy apart for timing
  (global coordinates' query copy), which costs no logic cell.
- Read ports of distributed RAM. Of the RAMs with several copies, the
  grouping's four readout copies are read at four addresses in one cycle,
  and the scheduler's and chamber filter's copies are in files under
  repair. No two read ports of one RAM share an address or a cycle.
- Wide LUTs. The flow maps without them. Yosys alone, with and without
  `-nowidelut`, on the units of the out-of-context runs:

| Unit (Yosys only) | Logic cells, flow | Logic cells, wide LUTs | Change |
|---|---|---|---|
| `sl_front_pair` | 7,292 | 7,554 | +262 |
| `sl_ghost_filter` | 2,247 | 2,414 | +167 |
| `matcher` | 2,450 | 2,480 | +30 |
| `chamber_refit` | 1,944 | 1,945 | +1 |
| `chamber_back_phi` | 4,854 | 5,941 | +1,087 |

Every unit grows with wide LUTs, so the flow keeps `-nowidelut`.

The large parts are the compares themselves, which earlier rounds have
already shared across carry chains and placed by hand. The cuts that
remain need a model change (the grouping's compares over two core phases,
about 3,500 logic cells) or lie in the scheduler, late-kill table and
chamber filter, which hold 15,813 of the back end's 16,526 cells and are
being changed for their kill paths. We made no RTL change in this round,
so no unit testbench or out-of-context timing was run again.

## Why the halves failed

The chamber-pair halves (rows 0 to 50 and 45 to 95) left out the tiles of
the shell regions, although `scripts/pnr.sh` does not apply the shell
regions. Every shell region but `clocking` lies in the lower half, so the
lower half held 34,736 LUT4 sites for about 36,900 logic cells of chamber
pair 1 (36,079 from the Yosys netlist and its share of the feed-in
cells). The upper half had 43,488 sites for the same load. Strict
legalisation then has no legal site for the last clusters.

The region scripts now leave out the shell tiles only when the shell
regions have been applied. The shell regions themselves cannot be applied
at this size: the core then gets the 73,888 LUT4 sites outside them for
about 73,800 logic cells.

## Region plans

Every run is `bash scripts/pnr.sh PHI 1 --no-route --pre-place SCRIPT`
(no `--pre-place` for the first row), static placer, seed 1, on a machine
shared with other place-and-route and CI runs. Regions constrain the logic
cells only. Rows and columns are nextpnr tiles, inclusive.

| Plan | Regions |
|---|---|
| none | no core regions |
| halves | each chamber pair's SL fronts, ghost filters, matchers, refits and back ends in rows 0 to 55 (pair 0) or 40 to 95 (pair 1), every column |
| bands | each chamber's SL front, two ghost filters, matcher, refit and back end in rows 0 to 31, 16 to 55, 40 to 79 or 64 to 95, every column |
| flow | by unit kind, every row: SL fronts in columns 0 to 55, ghost filters 35 to 85, matchers and refits 50 to 105, back ends 80 to 126 |
| flow halves | the columns of flow within the rows of halves |
| flow bands | the columns of flow within the rows of bands |
| flow wide | SL fronts in columns 0 to 70, ghost filters 25 to 100, matchers and refits 40 to 115, back ends 65 to 126, within the rows of halves |

The plans ran from variants of the region script, which are not kept.
The halves variant had the regions of the committed
`constraints/floorplan_phi.py` with other comments.

| Plan | Legalised | Global HPWL before strict legalisation | HPWL after legalisation | Wire length after annealing | Placement time |
|---|---|---|---|---|---|
| none | yes | 1,027,337 | 1,456,110 | 1,175,390 | 51 min |
| halves | yes | 968,380 | 1,440,375 | 1,147,203 | 49 min |
| bands | yes | 987,887 | 1,427,739 | 1,158,879 | 43 min |
| flow | no, stopped in global placement after 1,073 iterations at an overlap of 31.4% (COMB) and 27.5% (FF), still rising | | | | |
| flow halves | no, stopped after 51 min of strict legalisation | 2,304,737 | | | |
| flow bands | no, stopped after 44 min of strict legalisation | 1,662,007 | | | |
| flow wide | no, stopped after 38 min of strict legalisation | 1,058,894 | | | |

The estimates after placement (`pnr_report.py --placed-only`), which
assume routes by distance and say little before a route exists:

| Plan | `core_clk` | `rx_clk` | `tx_clk` | `sys_clk` | `bx_ref` |
|---|---|---|---|---|---|
| none | 52.23 | 69.58 | 86.72 | 168.04 | 138.70 |
| halves | 59.31 | 67.23 | 155.35 | 175.35 | 135.32 |
| bands | 58.09 | 83.75 | 141.48 | 102.74 | 95.03 |

Wire demand of the placed netlists (`scripts/wire_demand.py`, clock nets
left out). The last column is the mean half-perimeter in tiles of the
4,909 nets that join two units.

| Plan | Mean | p90 | p99 | Max | Chamber matchers and refits in the hottest 10% | Nets between units |
|---|---|---|---|---|---|---|
| none | 134.4 | 195.9 | 247.5 | 331.6 | 18.3% | 20.0 |
| halves | 132.0 | 189.8 | 243.7 | 310.7 | 25.4% | 20.4 |
| bands | 133.1 | 190.8 | 242.0 | 320.7 | 24.1% | 22.1 |

The halves legalise now that they hold every row they name, and they give
the lowest wire length, demand mean and demand maximum of the three
placements, so `constraints/floorplan_phi.py` keeps them. The bands legalise as well
but give longer nets between units. None of the row plans shortens the
buses much: the demand means differ by 2%, and the nets between units are
as long as without regions. The placement pictures show why. In every
plan the static placer puts the chamber matchers, refits and back ends on
the left, beside the receivers, and the SL fronts and ghost filters on the
right, so each chamber's data crosses the die from the inputs to its SL
fronts, back to its matcher and across again to its output group.

The flow plans order the unit kinds from the input to the output edge.
Their columns load the left half of the die with the FF-heavy SL fronts
and ghost filters (35,716 of the 63,355 FFs) beside the receivers, and
the global placer did not bring the FF overlap below about 20%. Flow kept
iterating, and we stopped it to free its core for flow wide. Flow halves
and flow bands reached strict legalisation with a global wire length
well above that of the row plans and had not left it after 44 and 51
minutes, where the row plans took a few minutes. Flow wide brought the FF
overlap to 12.7% and a global wire length close to the row plans', but
its strict legalisation had not finished after 38 minutes either. None
of the four ended with an error, so we do not know whether they would
have legalised.

`runs/phi-area-1-halves.png` is the halves placement: SL fronts red,
ghost filters orange, chamber matchers and refits blue, back ends green,
receivers purple, output groups pink, the rest grey. The region script
printed for it:

```
floorplan: region, rows, COMB FF RAMW, fill of the fullest type
  half0      0-55  36319  28201  524   74%
  half1     40-95  36287  28201  524   74%
```

## Not run

Routing of any of these placements, and with it timing, hold and the
routed crossing check. Seeds other than 1. The flow plans to the end of
strict legalisation. The shell regions, which cannot
be applied at this size. Unit testbenches and out-of-context timing, since
no RTL changed.
