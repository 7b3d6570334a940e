# Phi image, eighth place and route

Phi RTL of 1fe1eb9: the chamber filter replays its history with the late
kills in every cycle, with relations reaching the 10 candidates before
each one, and the scheduler takes its late-kill answers and dead readings
from the filter by `cid`, so the phi late-kill table keeps one query of
ten. Flow of 1fe1eb9, which places the phi image with its chamber-pair
halves alone (`constraints/floorplan_phi.py`). Four seeds side by side
without `--timing-allow-fail`, beside four theta routes and a CI run:

```
make pnr IMAGE=PHI SEED=1   # and 2, 3, 4
```

## Size

| RTL | Logic cells | FF | RAMW | Note |
|---|---|---|---|---|
| 2907dbd (kill lanes, sixth route) | 81,858 (97.9%) | 63,615 | 1,180 | halves legalised on seeds 1 and 2 |
| 82a5670 (filter records, seventh route) | 82,479 (98.6%) | 65,432 | 1,164 | no seed legalised in 76 minutes |
| 1fe1eb9 (filter replay) | 81,580 (97.5%) | 65,425 | 964 | this route |

```
  TRELLIS_COMB   81580 /   83640   97.5%
  TRELLIS_FF     65425 /   83640   78.2%
  TRELLIS_RAMW     964 /   10455    9.2%
  DP16KD           200 /     208   96%
  MULT18X18D       152 /     156   97%
```

The figures are from the pack of `scripts/synth_pack.sh PHI` on the same
RTL. The replay took each phi back end from 5,856 to 5,717 LUT4 out of
context (run record "Back ends out of context, chamber filter replay"),
and the image 899 cells below that of 82a5670, still 9,710 above the
71,870 of the RTL before the kill-path repairs (README known issue 2).

## Placement

All four seeds finished global placement and entered strict legalisation
of 95,125 cells at about 02:57, with an HPWL after the first legalisation
of 1,100,000 to 1,143,000. They were stopped at 05:04, when none had
left it after 127 minutes, and none had reached detailed placement or
routing. The seventh route's seeds had been stopped in the same state
after 76 minutes, and the sixth route's halves legalised at 97.9%.

## Not run

No phi seed left strict legalisation, so there is no routing, timing,
hold, crossing or shell-placement figure for this RTL. The shell regions
are not applied to phi (README known issue 36).
