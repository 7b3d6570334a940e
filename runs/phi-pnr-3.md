# Phi image, third place-and-route round (routing not finished)

The second round (run record "Phi image, second place-and-route round")
placed the phi image at 80,610 logic cells (96.4%), but no router finished
it. This round measured how full the device may be for router1 to finish,
cut the image to that level, and started the route again. A probe image at
84.2% routed; the phi image, now at 84.2 to 85.1%, did not finish routing
within the time of the round. Every run is exploratory
(`--timing-allow-fail`), so there are still no phi timing, hold or crossing
figures.

## What did not help

Both were tried on the netlist of bbd6b4d before any RTL changed.

- ABC's LUT mapping. The mapping step takes 43 seconds from a checkpoint
  taken before `map_luts`, so we reran it with delay targets of 6, 8 and
  12 ns, with `&if -a` (area only), with two rounds of `&dch` and `&if`, and
  with `&syn2`. Every variant gave between 47,263 and 48,327 LUT4 against
  47,625, so area recovery already finds nearly all there is.
- Placement without timing (`--no-tmdriv`, static seed 1). Router1 had
  296,618 of 376,067 arcs left after 13 minutes, no better than after the
  timed placement, and router2 (4 threads) had 113,305 overused wires at
  its fourth iteration.

## How full the device may be

A probe image took the RTL of 5a790d1 and replaced the matchers and refits
of one chamber pair by a register fold of their inputs, which keeps every
unit in front of them and both back ends behind them in the netlist. It
packs to 70,440 logic cells (84.2%), 54,922 FFs, 142 EBRs and 128
multipliers, and has 329,615 arcs to route.

| Probe run | Router | Result |
|---|---|---|
| static seed 2 | router1 | routed in 7,572 s (2 h 18 min with placement) |
| static seed 1 | router1 | 61,526 arcs left after 5,130 s, stopped |
| static seed 3 | router2, 3 threads | 53,048 overused wires at iteration 14, rising since iteration 8, stopped |
| static seed 2 | router2, 2 threads, congestion maps | 50,020 overused wires at iteration 14, stopped |

At 84% router1 finishes, slowly and not on every seed, and router2 stalls.
router2's congestion maps put the overuse in the middle of the die (columns
31 to 69 carry about twice the overuse of the outer columns), and by unit on
the ghost filters (16,400), the remaining matchers and refits (13,700), the
grouping (10,200) and the SL fit (9,100). The probe's routed `core_clk`
reached 51.64 MHz. Its worst path starts with a 6.67 ns route of a core BX
copy from the time base at (105,36) to a chamber back end at (6,87), and
has 16.44 ns of routing against 2.93 ns of logic.

## Logic-cell round

The earlier area rounds counted FFs as scarce and moved FF state into
distributed RAM, which nextpnr counts as six logic cells per DPR16X4. With
22,000 FF sites free, the fourth round cut logic cells only, unit by unit and
bit-exact with the model (specification, budget section and each unit's
chapter).

| Commit | Logic cells | FFs | EBR | Arcs |
|---|---|---|---|---|
| bbd6b4d | 80,610 (96.4%) | 61,839 | 192 | 376,067 |
| f696232, every unit but the receiver | 71,203 (85.1%) | 60,983 | 200 | 361,001 |
| ed9c657, with the receiver | 70,446 (84.2%) | 62,255 | 200 | 361,445 |

## Routing runs

Commands, at the commit of each row, from a clean build folder:

```
make pnr IMAGE=PHI SEED=n PNR_FLAGS=--timing-allow-fail
```

Of the first six runs of f696232 we stopped seeds 2 and 4 after about 14
minutes of routing (303,839 and 315,640 arcs left), the slowest two, and
the other four stopped at about 20 minutes when the build disk filled.
Seeds 1, 3, 5 and 6 were started again, and seeds 5 and 3 were stopped
later to leave the machine to the others.
The last three were stopped at the figures shown, to give the machine
to the runs of run record "Phi image, fourth place-and-route round".
`remaining` is router1's count of arcs still to route, and the times count
from the start of routing (placement took another 15 to 25 minutes, with up
to eight runs on the machine).

| Commit, seed | Routing time | Remaining | Note |
|---|---|---|---|
| f696232, 1 | 3,154 s | 257,595 of 361,003 | stopped |
| f696232, 6 | 3,103 s | 251,815 of 361,001 | stopped |
| f696232, 3 | 2,824 s | 268,638 | stopped |
| f696232, 5 | 1,863 s | 287,954 | stopped |
| ed9c657, 2 | 2,429 s | 291,509 of 361,445 | stopped |

At the same routing time the probe's slower seed had 116,017 arcs left, so
these runs need several times longer than the probe, at about the same
fraction of the logic. Three differences stand out. The round let FFs grow
where they replaced logic, so the image has 31,000 more arcs than the probe
(361,000 against 330,000). Many per-slot clears became enables, so the
single-FF clock-enable signals rose from 153 to 697 (`control_sets.txt` of
the synthesis), and two FFs of one slice share their enable. And the theta
image of the same RTL, at 61.2% of the logic, took router1 more than 45
minutes (see run record "Theta image, fourth place and route") where the
theta image of bbd6b4d, at 69%, took 18.

## Placement picture

`phi-pnr-3-placement.png` is the placement of seed 6 of f696232, from a run
with `--no-route` (same netlist and seed as the routing run): SL fronts red,
ghost filters orange, chamber matchers and refits blue, back ends green,
receivers purple, framers pink, rest grey.

## Not reached

Routing of the phi image, and with it its timing per clock, hold and the
routed crossing check. The single-FF enables turned out to be what stalled
router1 on the theta image of ed9c657, which routed in 24 minutes once they
were folded into logic (`dfflegalize -mince 2`, run record "Theta image,
fourth place and route"). The phi image with the same folding did not
route (run record "Phi image, fourth place-and-route round").
