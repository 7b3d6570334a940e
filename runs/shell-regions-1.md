# Shell regions, first placement of both images

The requirements place the shell in identical fixed regions in both
images, and no constraint of the flow placed a shell cell.
`constraints/floorplan_shell.py` now gives every shell cell a region
before placement (specification, section Floorplan). This round tried to
place both images with it, placement only (`--no-route`), seed 1. No
placement with shell regions finished, so `scripts/pnr.sh` does not pass
the script yet.

## Netlists and commands

Theta: the netlist of `scripts/pnr.sh THETA 1` at 4013db5 (52,739 logic
cells). Phi: `scripts/synth_pack.sh PHI` at 4013db5 (71,870 logic cells,
85.9%). Each run called nextpnr with the arguments of `pnr.sh` and
`--no-route --detailed-timing-report`, with `--pre-place` for the scripts
named in the table (shell script first, phi halves second). Three runs
shared three cores of a loaded machine.

## Runs

| Run | Image, placer | Constraints | Result |
|---|---|---|---|
| 1 | theta, static | none | placed in 15 min |
| 2 | theta, static | shell regions at 26 to 54%, core free in them | killed after 11 min of strict legalisation |
| 3 | theta, static | as 2, core copies of reset and count left to the placer | killed after 6 min of strict legalisation |
| 4 | theta, HeAP | as 3 | `ERROR: Unable to find legal placement for cell 'time_base.count_next_LUT4_Z_9' ... after 198128007 attempts` |
| 5 | theta, static | regions at up to 80%, core kept out | killed after 13 min of strict legalisation |
| 6 | phi, static | as 5, with the halves | killed with run 5, in strict legalisation |
| 7 | theta, static | as 5, LUT left free where its FF is in another region | killed after 5 min of strict legalisation |
| 8 | theta, static | as 7, core free in the shell regions | killed with run 7, in strict legalisation |
| 8a | phi, static | as 7, with the halves | killed with run 7, in global placement |
| 9 | theta, static | as 7, carry chains in one region | stopped after 13 min of strict legalisation |
| 10 | theta, static | as 9, core free in the shell regions | stopped after 13 min of strict legalisation |
| 11 | phi, static | as 9, with the halves | stopped after 7 min of strict legalisation |

The static placer's strict legalisation takes the largest clusters first
and rips up only single cells. A cluster whose cells have two regions has
no legal site, and the legaliser keeps searching. Two such clusters came
from the constraints. The packer pairs a LUT with the FF it feeds in one
slice, and the LUT could be in one region and the FF in another (HeAP's
failing cell `time_base.count_next_LUT4_Z_9`, in `clocking`, drives the D
input of `time_base.tx_count[1].source`, in `link_out1`). The
cells of one carry chain could also be split, because Yosys names a cell
after the net it drives and some adders of the core are named after the
shell nets they feed. Runs 7 and 9 leave such a LUT free and give each
chain the region of most of its cells. Runs 9 to 11 were still in strict
legalisation when the round ended, with or without the core kept out, so these two causes are not confirmed
and there may be others. The next step is to find the cell the legaliser
is looping on, for instance with a debug build or by running the
legalisation on the shell cells alone.

## Before and after

The unconstrained placement (run 1) scatters the shell. Of the 12,076
shell logic cells that the name rules assign, 1,599 lie inside their
region. The output groups spread over columns 51 to 117 although their
pins are at column 126, and the time base and supervisor cells over
columns 2 to 98.

| Figure (theta, placer estimate) | Run 1, no regions | With regions |
|---|---|---|
| `core_clk` (MHz, target 80) | 60.06 | not reached |
| `rx_clk` (MHz, target 120) | 93.34 | not reached |
| `tx_clk` (MHz, target 120) | 166.81 | not reached |
| `sys_clk` (MHz, target 125) | 123.12 | not reached |
| `bx_ref` to `rx_clk`, worst path (ns) | 5.41 | not reached |
| `bx_ref` to `tx_clk`, worst path (ns) | 3.42 | not reached |
| core mark to `rx_clk`, `tx_clk` (ns) | 0.89, 1.01 | not reached |
| shell cells in their regions | 1,599 of 12,076 | not reached |

## Checks seen to fail

The floorplan script in check mode (as `scripts/synth_pack.sh` runs it)
stopped on a misspelt rule and on a region cut to 19 columns:

```
ERROR: shell regions: rule supervisor. (clocking) matches no cell
ERROR: shell regions: region link_in0 is 103% full, limit 70%
```

(the limit was 70% then). `scripts/shell_placement.py` on the placement
of run 1: `no cell carries a shell region`, exit 1. It was never run on a
placement with regions.

## Not run

Routing of either image with the regions, and with it the routed timing,
hold and crossing check. A second seed.
