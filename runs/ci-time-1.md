# CI wall time, first round

CI (`make test`, 19 checks) took 31 min 44 s on a clean clone of a3cbbdf
on an otherwise idle machine, against the twenty minutes aimed at. This
round measured where the time goes and changed the scheduling of the
checks, not what they check. Both runs below were clean clones with an
empty `HOME` (`CI=true HOME=$(mktemp -d) bash .ci/run`) on the same
15-core machine, shared with place-and-route runs of other work, so
neither is an idle figure.

## Where the time goes

The phi synthesis sets the wall time. A separate run of its Yosys script
with `yosys -d` (RTL of 73e0b4d, one thread) spent 1,775 s of CPU time:

```
   51%     1 calls  941.777 sec memory_libmap
   13%    42 calls  242.331 sec opt_clean
    7%    74 calls  134.762 sec opt_expr
    3%    12 calls   66.766 sec techmap
    3%    32 calls   57.792 sec clean
    2%     3 calls   48.901 sec abc9_exe
```

`memory_libmap` maps the 328 memories of the flattened image one by one
and rebuilds its index of the whole module after each one, about 3 s per
memory. Reading and elaborating the sources takes about 25 s, so sharing
one elaboration between the images would save little. After Yosys, the
carry clean-up (two passes over a 150 MB netlist, about 70 s), the
control-set check and the pack take about 3 minutes more.

We tried mapping the memories of the theta image with each unit moved
into a submodule of its own (`submod`, then `flatten`). It cut the CPU
time of the memory stage from 170 s to 63 s and chose the same cell type
for all 220 memories, but it left 16 fewer `$dff` cells (the cut cones
change the emulation logic) and prefixes every cell name with its
submodule, which the shell-region rules read. That is a different
netlist from the one `scripts/pnr.sh` places, so it is not used.

## Changes

- The checks start longest first, each once its cores are free within a
  budget of 14 (`CI_CORES`), so both syntheses start at 10 s instead of
  after the short checks. A time-out now ends the whole process group,
  and each check reports its CPU time.
- Every Verilator build goes through `ccache` (installed by `.ci/run`).
  Verilator splits its C++ by the source files each function depends on,
  so a copy with one mutated file recompiles only part of its bench.
- The planted faults run each check clean first and then its rows, so
  that the rows take the clean run's objects from the cache. A check
  whose rows have all lost their line gets no clean run (chamber back
  end and SL front with fit checks). Faults in the shell, the links and
  the top level are judged on the theta image alone, which is the same
  logic there. Row 9 (`rgmii_txc`) was caught so.
- The unit and top-level benches start their longest runs first. Each
  top-level run keeps the clock offsets and seed of its place in the list.

## Results

| Check | 73e0b4d, s | b626edb, s | b626edb, CPU s |
|---|---|---|---|
| synth-pack-phi | time-out at 2,400 | 1,868 | 1,865 |
| planted-faults | 2,175 | 1,391 | 3,410 |
| synth-pack-theta | 2,027 | 1,086 | 1,082 |
| unit-tests | time-out at 1,200 | 732 | 2,032 |
| top-tests | 1,352 | 558 | 1,475 |
| ghost-formal | fail, solver time-out at 600 | 275 | 555 |
| reset-check-phi | 203 | 132 | 131 |
| routed-check | 177 | 110 | 98 |
| alu-map | 142 | 97 | 157 |
| reset-check-theta | 138 | 80 | 80 |
| figures-current | 78 | 63 | 104 |
| other eight checks | 6 to 52 each | 0 to 52 each | |
| **whole run** | **43 min 22 s, 16 of 19** | **31 min 25 s, 19 of 19** | 182 min |

The machine's one-minute load ran from 0.1 to 43.9 (median 21.0) during
the first run and from 13.2 to 37.2 (median 21.2) during the second.
Other work ran four or five nextpnr processes throughout. In the first
run the phi synthesis was still in its FF mapping at the time-out, and
three unit benches timed out at 900 s.

The ccache held 177 hits of 382 compilations. The phi check of the
second run used one core for its whole 1,868 s, so it would take about as
long on an idle machine, and every other check ended by 1,400 s.

## What is left

The CI wall time is the phi synthesis, about 31 minutes, and it does not
reach twenty without a faster `memory_libmap` or a flow that maps the
phi netlist differently. The twenty minutes were not met. We did not
rerun the CI on an idle machine, and the Yosys profile was taken on a
loaded one (CPU times above, wall time 46 min). Merging the two carry
clean-up passes would save about 35 s and was not done.
