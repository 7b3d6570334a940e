# Phi image, sixth place and route

Phi RTL of 2907dbd with every repair of this round: the scheduler's
held-item queries, the chamber filter's two kill lanes and its registered
sharer slots. Flow of 2907dbd: the chamber-pair halves of
`constraints/floorplan_phi.py` (rows 0 to 55 and 40 to 95) and no shell
regions, because the phi core does not fit beside them (README, known
issue 36). Four seeds started side by side on a machine that also ran the
four theta routes of the eighth theta run record and a CI run:

```
make pnr IMAGE=PHI SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   81858 /   83640   97.9%
  TRELLIS_FF     63615 /   83640   76.1%
  TRELLIS_RAMW    1268 /   10455   12.1%
  DP16KD           200 /     208   96.2%
  MULT18X18D       152 /     156   97.4%
```

The repairs took the image from 79,007 logic cells (94.5%, 974d6d6) to
81,858, 1.56 times the requirements' estimate of 52,400 LUTs. Out of
context the phi back end grew from 4,958 to 5,641 LUT4 (held-item queries
about 435, kill lanes about 230, registered sharer slots about 30).

## Placement

Each half held 37,686 and 37,760 logic cells, 77% of its fullest site
type. Seeds 1 and 2 legalised and placed. Seeds 3 and 4 were stopped in
global placement after about 22 minutes (iterations 685 and 705, logic
cell overlap 18%) to give their cores to the theta routes, which mattered
more for this round.

| Figure (placer estimate) | Seed 1 | Seed 2 |
|---|---|---|
| HPWL after legalisation | 1,683,988 | 1,665,682 |
| `core_clk` (MHz, target 80) | 57.74 | 60.28 |
| `rx_clk` (MHz, target 120) | 88.72 | 72.39 |
| `tx_clk` (MHz, target 120) | 133.32 | 149.77 |
| `sys_clk` (MHz, target 125) | 144.15 | 110.47 |
| `bx_ref` (MHz, target 40) | 88.35 | 80.43 |
| arcs to route | 406,610 | 406,733 |

## Routing

Router1 ran on seeds 1 and 2 beside the theta routes. When the session's
runs had to end, seed 1 had 315,754 of 406,610 arcs left after 3,670 s
of routing and seed 2 had 344,724 of 406,733 after 4,101 s. At the
fourth round's rate at 84.75% (run record "Phi image, fourth place and
route") neither would have finished in several more hours.

## Not run

Routing to the end, timing, hold and crossing checks of any phi seed,
seeds 3 and 4 beyond global placement, and any phi placement with the
shell regions. `shell_placement.py` fails every phi placement of this flow,
since no shell cell has a region.
