# Phi image, fifth place and route

Two placement attempts of the phi image with this round's repairs, on a
machine shared with four theta routes and CI runs.

| Run | RTL | Logic cells | FFs | Regions | Outcome |
|---|---|---|---|---|---|
| 1 | 24cfdd6 (runner-up, deferred filter kills) | 77,504 (92.7%) | 63,259 | chamber-pair halves (`constraints/floorplan_phi.py`) | strict legalisation failed, 62 min after the start with synthesis: "Unable to find legal placement for all cells, design is probably at utilisation limit" |
| 2 | 974d6d6 (and the filter's fast kills) | 79,007 (94.5%) | 63,355 | none | legalised; stopped in the annealing refinement, never routed |

Both runs: `make pnr IMAGE=PHI SEED=1`, run 1 with
`PNR_FLAGS="--pre-place constraints/floorplan_phi.py"`. 200 of 208 EBRs and
152 of 156 multipliers in both.

The repairs grew the image from 71,870 logic cells (85.9%, fce6267) to
79,007. The scheduler's runner-up doubles the distributed RAM of each of
the four schedulers and adds a second late-kill lookup (about 1,350 LUT4
per back end out of context), and the chamber filter's deferred and fast
kills add about 600 more, including the second kill port's logic in the
global coordinates and the scheduler that synthesis used to remove. At
92.7% the half-die regions leave no legal placement. Without them the
static placer legalises 94.5%, but the fourth round could not route the
image at 85% (`runs/phi-pnr-4.md`), so no route is expected at this size
before the area comes down.

## Not run

Routing, timing, hold and crossing checks of the phi image, and a second
seed.
