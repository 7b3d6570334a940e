# Phi image, fourth place-and-route round (routing not finished)

The theta image of the logic-cell round stalled in router1 until its
clock enables of a single FF were built as logic, and then routed (run
record "Theta image, fourth place and route"). This round routed the phi
image with the same flow. It did not finish: no router came near the end
of the phi image in the time of the round, so there are still no phi
timing, hold or crossing figures. Every run is exploratory
(`--timing-allow-fail`).

## Netlist

Phi RTL of 7d91b96 with the flow of 3005624 (`dfflegalize -mince 2`).

```
  TRELLIS_COMB   70886 /   83640   84.75%
  TRELLIS_FF     62255 /   83640   74.4%
  DP16KD           200 /     208   96%
  MULT18X18D       152 /     156   97%
  TRELLIS_RAMW     908 /   10455    8%
```

The folding left no CE signal of one FF (697 before) and cost 440 logic
cells. router1 has 361,574 arcs to route.

## Routing runs

Command, at 3005624, from a clean build folder, with `PLACER=heap` in
front for the heap runs and the router flags added for the router2 runs:

```
make pnr IMAGE=PHI SEED=n PNR_FLAGS=--timing-allow-fail
```

Up to eleven nextpnr runs shared the machine, and placement took 20 to
50 minutes. Times count from the start of routing, and `remaining` is
router1's count of arcs still to route.

| Seed, placer | Router | Routing time | Result |
|---|---|---|---|
| 1, static | router1 | 3,018 s | 307,039 remaining, stopped |
| 2, static | router1 | 2,108 s | 323,316 remaining, stopped |
| 3, static | router1 | 14,493 s | 266,339 remaining, stopped |
| 4, static | router1 | 2,532 s | 317,654 remaining, stopped |
| 5, static | router1 | 3,165 s | 306,024 remaining, stopped |
| 6, static | router1 | 2,424 s | 321,406 remaining, stopped |
| 7, heap | router1 | 2,804 s | 317,592 remaining, stopped |
| 8, heap | router1 | 3,179 s | 315,349 remaining, stopped |
| 3, static | router2, 2 threads | 4 iterations, about 45 min | overused wires 161,506, 139,412, 134,973, 139,862, stopped |
| 5, static | router2, 2 threads | 4 iterations, about 45 min | overused wires 163,950, 143,034, 138,948, 144,714, stopped |

The best runs of the third round, on the first machine, had about 250,000
arcs left after 3,100 s (run record "Phi image, third place-and-route
round"), and this round's 306,000 to 307,000. The theta route of one
netlist took 2.6 times as long on the second machine, so the two rounds
cannot be compared per second, but the folding did not make the phi image
route. router1's own figures show where phi differs from theta, on the
same RTL, flow and machine:

| Run, router1 iterations | Median seconds per 1,000 iterations | Arcs gained per 1,000 iterations |
|---|---|---|
| theta seed 1, up to 100,000 | 2.4 | 575 |
| theta seed 1, 250,000 to 400,000 | 3.8 | 460 |
| phi seed 3, up to 100,000 | 4.0 | 218 |
| phi seed 3, 250,000 to 400,000 | 23.0 | 166 |
| phi seed 3, after 400,000 | 33.1 | 108 |

Each phi arc costs more search and rips up more of its neighbours, and
both get worse as the route fills.

router2's overuse fell for three iterations and rose in the fourth, as it
did at 96% and on the probe of the third round.

## Wire demand

`scripts/wire_demand.py` spreads each net's half-perimeter over its
bounding box and sums it per tile (the RUDY estimate), leaving out the
clock nets. On the placement of static seed 3 (same netlist and seed,
written by a run with `--no-route`) against the routed theta placement of
run record "Theta image, fourth place and route":

```
phi   tiles 10867  mean 123.2  p90 187.1  p99 260.2  max 338.8
theta tiles  9977  mean  68.2  p90 117.2  p99 177.4  max 242.9
```

| Unit (phi) | Cells | In the hottest 10% of tiles | Mean demand |
|---|---|---|---|
| chamber pairs (matchers and refits) | 31,144 | 20.1% | 144.8 |
| SL fronts | 42,650 | 9.5% | 125.9 |
| back ends | 15,044 | 7.1% | 125.2 |
| ghost filters | 32,324 | 4.6% | 110.3 |
| receivers and link-to-core buffers | 10,114 | 4.2% | 106.8 |

The phi placement asks for 1.8 times the wire of the theta placement per
tile on average. The demand map has its peak in the left half of the die,
where the static placer mixed the chamber pairs with the SL fronts, and
horizontal bands that follow the segment buses between the SL fronts
(left) and the ghost filters (right half), and the released segments back
to the chamber pairs.

## Placement picture

`phi-pnr-4-placement.png` is the placement of static seed 3 (`--no-route`,
same checksums as the routing run up to placement): SL fronts red, ghost
filters orange, chamber matchers and refits blue, back ends green,
receivers purple, framers pink, rest grey. The placer sorted the die by
unit type rather than by chamber, so each chamber's data crosses it
twice.

## Region constraints

The demand map led to one more try within the round.
`constraints/floorplan_phi.py`, run by nextpnr before placement
(`--pre-place`), keeps the logic cells of each chamber pair's SL fronts,
ghost filters, matchers, refits and back ends in one half of the die
(rows 0 to 50 and 45 to 95). The EBRs and multipliers stay free: with
them in the regions, the static placer's first legalisation of the 512
block cells did not end in 15 minutes, since they fill 96% of their
sites and a half holds too few of them.

Commands: the 7d91b96 runs ran nextpnr with the arguments of `pnr.sh` on
the netlist of this record, adding `--pre-place
constraints/floorplan_phi.py`; the fce6267 run is

```
make pnr IMAGE=PHI SEED=1 PNR_FLAGS='--timing-allow-fail --pre-place constraints/floorplan_phi.py'
```

at 2e075ea, whose phi netlist has 71,870 logic cells (85.9%).

| Netlist, seed | HPWL after legalisation | Remaining after 300,000 iterations | Last figure, stopped |
|---|---|---|---|
| 7d91b96, 3, no regions | 1,246,182 | 299,795 at 3,333 s | 266,339 at 14,493 s |
| 7d91b96, 1, regions | 1,229,711 | 284,145 at 3,201 s | 282,411 at 3,376 s |
| 7d91b96, 3, regions | 1,180,037 | 277,709 at 1,769 s | 247,941 at 4,054 s |
| fce6267, 1, regions | 1,271,121 | 287,009 at 1,852 s | 273,086 at 3,351 s |

The regions help router1 (seed 3 reached in 68 minutes what took four
hours without them) but not enough: at 14 arcs per second at the end,
seed 3 would have needed about five more hours, and its rate was still
falling. The legalised wire length hardly changed, so the halves keep
each chamber pair's buses inside a half but leave them as long within
it.

## Not reached

Routing of the phi image, and with it its timing per clock, hold and the
routed crossing check. The image can get smaller, which the units'
chapters describe and which changes the model in the largest cases
(budget section of the specification), or its placement can be held
closer than two halves, for instance one region per SL pair and its ghost
filters. Neither was tried in this round.
