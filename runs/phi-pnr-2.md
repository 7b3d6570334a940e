# Phi image, second place-and-route round (placement legal, routing not finished)

The first round (run record "Phi image, first placement attempts") got no
placement at all. This round found why, fixed it, and placed the image on
every run; no router finished it, so there are still no phi timing, hold or
crossing figures. Every run is exploratory (`--timing-allow-fail`).

## Placement

nextpnr-ecp5 accepts a logic tile only if its eight FFs share one clock and
one LSR signal. The phi netlist of commit 6fbdc96 had 1,168 LSR signals,
936 of them on one or two FFs (777 small groups from the ghost filters), so
its control sets alone needed 8,720 of the 10,455 tiles. Commit dff1d5f
folds every synchronous reset of fewer than eight FFs into logic
(`dfflegalize -minsrst 8`; specification, FF control sets): 146 LSR
signals for 802 more LUT4. From then on the static placer legalised every
netlist within minutes and finished placement in 13 to 20 minutes (10 to
15 of them in its annealing refinement), and the heap placer placed it
too.

## Routing runs

`remaining` is router1's count of arcs still to route when the run was
stopped; router2 runs give the overused wires of their last iteration.

| RTL, flow | Logic cells | Placer, seed | Router | Stopped after | Result |
|---|---|---|---|---|---|
| ba7e251, our carry map (flow of a1276d3) | 79,175 (94.7%) | static 1 | router1 | 98 min | 161,000 of 373,858 arcs remaining |
| same | | static 2 | router1 | 89 min | 183,942 remaining |
| same | | static 3 and 4 | router2 | 10 and 8 iterations | 132,902 and 122,300 overused wires, rising from about 100,000 at iteration 6 |
| same RTL and flow, built from a Yosys checkpoint outside `pnr.sh` | 79,104 | static 1 | router1 | 149 min | 127,690 of 373,826 remaining |
| same | | heap 1 | router1 | 35 min | 354,188 remaining |
| checkpoint netlist, every EBR, multiplier and LUT RAM given its own constant drivers (652 LUT4) | 79,756 | static 1 | router1 | 16 min | 259,362 remaining, no faster than without; not adopted |
| 06ec15a (kept reset copies), our carry map | 79,173 | static 5 | router1 | 39 min | 228,880 remaining, no faster than ba7e251 |
| same | | static 6 | router2 | 6 iterations | 138,484 overused wires |
| bbd6b4d, Yosys's carry map (flow of 04d5a58) | 80,610 (96.4%) | static 1 | router1 | 66 min | 205,752 of 376,067 arcs remaining |
| same | | static 2 | router1 | 53 min | 243,529 of 376,167 remaining |
| same | | static 4 | router2 | 8 iterations | 147,977 overused wires, rising from 114,451 at iteration 4 |

Routing times count from the start of routing; placement took another 13
to 20 minutes before it. Commands, at the commit named in the first
column's flow:

```
bash scripts/pnr.sh PHI 1 --timing-allow-fail
bash scripts/pnr.sh PHI 4 --timing-allow-fail --router router2
```

## Why the routers do not finish

A router2 run with `--router2-heatmap` (checkpoint netlist with the
constant drivers, seed 11, third iteration) had 98,233 wires used by more
than one net. By wire type, 28,735 of them are wires that nextpnr's ECP5
database gives no type, which we take to be the local wires inside the
tiles, and most of the rest are length-1 and length-2 wires (V02 21,212,
H02 10,867, H01 9,385, H00 5,815, V01 5,602) and length-6 wires (H06 11,911).
The overuse is spread over the whole die: summed per column it lies between
1,300 and 2,100, and it only dips at the EBR and multiplier rows. So the
tiles are too full to bring in all the signals their cells read; there is
no single long channel or hot spot. Summed by net and grouped by unit, the
overuse falls on the SL grouping (29,700), the matchers and refits of the
four chambers (53,200), the SL fit (18,100) and the ghost filters'
broadcast of the entering segment to their 32 slots (14,400), of 219,578
in all.

The single most congested net was the core reset: Yosys had merged the 26
kept copies of the core reset synchronizer into one register driving 8,438
loads. Commit 06ec15a keeps the copies apart; it did not change router1's
progress. Neither did local constant drivers, which shorten the one GND
net of about 8,300 EBR, multiplier and LUT-RAM pins.

Our carry map slows router1 tenfold on the theta image, through the open
first carry input of its chains (specification, carry map chapter), but on
phi Yosys's map did no better: 48,000 arcs routed in its first 5.3 minutes
against 70,000 with our map, at 1,400 more logic cells.

For comparison, the theta image of bbd6b4d, at 69% of the logic, routes
with router1 in 18 minutes (run record "Theta image, third place and
route").

## Placement picture

`phi-pnr-2-placement.png` is the placement of seed 3 of the bbd6b4d
netlist, from a run with `--no-route` (`bash scripts/pnr.sh PHI 3
--timing-allow-fail --no-route`): SL fronts red, ghost filters orange,
chamber matchers and refits blue, back ends green, receivers purple,
framers pink, rest grey. The logic fills the die to its edges, with no
free area left for the router.

## Not reached

Routing, timing per clock, hold and the routed crossing check of the phi
image. The next steps are less logic per tile (the phi image is 1.5 times
the customer's estimate of 52,400 LUTs; theta at 69% routes) and, for the
wiring, placing each chamber's SL fronts, ghost filters and chamber unit
together.
