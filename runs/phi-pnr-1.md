# Phi image, first placement attempts (failed)

The phi image fits the device's logic since the third area round, so we
tried to place and route it for the first time, as exploratory runs with
`--timing-allow-fail`:

```
bash scripts/pnr.sh PHI 1 --timing-allow-fail
bash scripts/pnr.sh PHI 2 --timing-allow-fail
PLACER=heap bash scripts/pnr.sh PHI 1 --timing-allow-fail
PLACER=heap bash scripts/pnr.sh PHI 3 --timing-allow-fail --placer-heap-beta 0.97
```

No run got through placement. The static placer legalised the EBRs and
multipliers (504 cells) and then stayed in the strict legaliser of the
logic cells until it was stopped. The heap placer never finished its first
iteration of the main analytical placer.

| Netlist | Logic cells | FFs | EBR | MULT | Placer | Result |
|---|---|---|---|---|---|---|
| working tree of 21:57 (before the carry map) | 80,589 (96.4%) | 67,139 (80%) | 192 | 152 | static, seeds 1 and 2 | strict legalising of 98,855 cells, stopped after 55 and 60 minutes |
| same | | | | | heap, seed 1 | main analytical placer, no iteration in 60 minutes, stopped |
| 47e0d95 | 79,053 (94.5%) | 67,139 (80%) | 192 | 152 | static, seeds 1 and 2 | strict legalising of 99,045 cells, stopped after 40 and 50 minutes |
| 47e0d95 | | | | | heap, seed 1, beta 0.9 and 0.97 | main analytical placer, no iteration in 40 and 25 minutes, stopped |
| 6fbdc96 | 78,356 (93.7%) | 61,805 (74%) | 192 | 152 | static, seeds 1 and 2 | PNR_STATIC |
| 6fbdc96 | | | | | heap, seed 3, beta 0.97 | error: no legal place for a ghost filter's `valid` FF after 10,001 attempts |

The theta image of 3fad6a9 placed in 12.5 minutes with nearly the same
logic count (79,322 cells, 94.8%) but far fewer FFs, EBRs and multipliers:

| Netlist | FFs | FF control sets | Slices their FFs need | EBR | MULT |
|---|---|---|---|---|---|
| phi, 47e0d95 | 67,139 (80%) | 3,223 | 34,302 | 192 (92%) | 152 (97%) |
| theta, 3fad6a9 | 52,404 (63%) | 2,178 | 26,579 | 64 (31%) | 104 (67%) |

A slice holds two LUTs and two FFs, and both FFs must share clock, CE and
LSR. The logic of either image needs about 36,000 of the 41,820 slices on
its own, and the phi image's FFs needed 34,300 slices even with every
control set packed in pairs. The legaliser places cell by cell at random
locations within a growing radius, and at this density it keeps ripping
up the cells it placed before. The EBR and multiplier columns, nearly full
in phi, also pull their logic into the same rows.

Commit 6fbdc96 took 5,300 FFs into the multiplier blocks (their operand
and product registers) and 708 LUTs out of the chamber C table's read
multiplexer. It did not get the static placer through either. The heap
run then named the kind of cell it could not place: a ghost filter's
`valid` FF. The third area round gave each of the 32 valid, status and
gone bits of every ghost filter its own synchronous clear and enable, so
1,537 ghost-filter FFs sit in control sets of one or two, 2,513 in the
whole image. Each of them needs a slice whose other FF is free, and near
its own logic.

Next: give the ghost filter's bookkeeping bits shared control sets again
(their clears and enables back into LUTs), and cut logic further, because
the theta image placed at the same logic count only with a much lighter
FF load. The run time of a stuck legaliser is spent without any output,
so later runs should stop after 20 minutes of it.

Not reached: routing, timing, hold and the routed crossing check of the
phi image, and a placement picture.
