# Phi image, seventh place and route

Phi RTL of 82a5670 with every repair of this round: the scheduler reads
the chamber filter's losers at the handoff, the filter keeps a
better-sharer record per segment (in distributed RAM and by slot), the
late-kill lookups and the scheduler's 32-way reads use tile groups, and
the matcher and refit kill tests use tile groups. Flow of 82a5670, which
places the phi image with its chamber-pair halves alone
(`constraints/floorplan_phi.py`). Four seeds side by side without
`--timing-allow-fail`, beside four theta routes and a CI run:

```
make pnr IMAGE=PHI SEED=1   # and 2, 3, 4
```

## Size

| RTL | Logic cells | FF | RAMW | Note |
|---|---|---|---|---|
| 2907dbd (kill lanes, sixth route) | 81,858 (97.9%) | 63,615 | 1,180 | halves legalised on seeds 1 and 2 |
| 291bf63 (filter readings, tile lookups, matcher and refit cuts) | 84,765 (101.3%) | 65,948 | | stopped in global placement |
| 82a5670 (filter records in distributed RAM and by slot) | 82,479 (98.6%) | 65,432 | 1,164 | this route |

```
  TRELLIS_COMB   82479 /   83640   98.6%
  TRELLIS_FF     65432 /   83640   78.2%
  TRELLIS_RAMW    1164 /   10455   11.1%
  DP16KD           200 /     208   96%
  MULT18X18D       152 /     156   97%
```

The filter readings first took each phi back end from 5,641 to 6,776 LUT4
out of context, and the image over the device's 83,640 logic cells. The
filter's records in distributed RAM, the tile lookups and the matcher and
refit cuts brought it back to 98.6%, 621 cells above the image of 2907dbd
and 10,609 above the 71,870 of the RTL before the kill-path repairs (README
known issue 2).

## Placement

All four seeds finished global placement and entered strict legalisation
of 92,740 cells at about 10:25. When the runs had to end, at 11:41, none
had left it after 76 minutes, and none had reached detailed placement or
routing. The sixth route's halves legalised at 97.9%; the earlier plans
that did not legalise were stopped after 38 to 51 minutes of strict
legalisation (run record "Phi image, area and region plans at 94.5%").
The global placement's HPWL before legalisation was about 1,033,000 on
seed 1.

## Not run

No phi seed legalised, so there is no routing, timing, hold, crossing or
shell-placement figure for this RTL. The shell regions are not applied to
phi (README known issue 36).
