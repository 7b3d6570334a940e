# Theta image, eleventh place and route

Theta RTL of 59466bc, where every core count copy takes its own `bx_ref`
toggle and count on the falling core edge and forms its own load, with
the flow of 85a1022: the LUT RAM address hold repair before routing
(`constraints/ram_address_hold.py`) and the shell regions without the
output groups' core count copies. Four seeds side by side without
`--timing-allow-fail`, beside the place-and-route runs of another branch.
Seed 3 had not finished routing when the round ended:

```
make pnr IMAGE=THETA SEED=1   # and 2, 3, 4
```

```
  TRELLIS_COMB   56916 /   83640   68.0%
  TRELLIS_FF     47811 /   83640   57.2%
  TRELLIS_RAMW     996 /   10455    9.5%
  DP16KD           116 /     208   55.8%
  MULT18X18D       104 /     156   66.7%
```

The copies add 415 FFs and 133 logic cells to the tenth route's netlist.

## Load enable of the count copies

On seeds 1, 3 and 4 of the tenth route the worst `core_clk` path was the
load enable of the core count copies, formed once in `clocking` from the
falling-edge sample of the BX toggle and routed to copies across the die
in half a core period (6.55 to 7.03 ns against 6.25). Each copy now has its
own toggle and count on `bx_ref`, its own falling-edge capture and its own
compare, so both the half-period path and the `bx_ref` crossing stay
inside the copy. No seed has a count copy load among its worst paths. The
`bx_ref` to `core_clk` crossing now has 202 ends and its longest path is
1.41 ns against 5.75 (4.74 ns before, from a tx copy's count that Yosys
had merged with `bx_count`):

```
bx_ref to core_clk, 1.413 ns
  from time_base.core_count[0].source_TRELLIS_FF_Q_10/Q      (seed 1)
```

The first placement with these copies never left strict legalisation: the
output regions needed 23 FF tiles beside 13 LUT RAM tiles in 33 (19
before). The output groups' core count copies therefore left the output
regions for the placer, which puts them beside the regions, and the
region check now counts LUT RAM tiles (budget section, Floorplan). Three
seeds were stopped after 18 minutes of strict legalisation and rerun.

## Clocks

| Clock | Target (MHz) | 2907dbd, seed 1 | tenth, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 80 | 77.71 | 76.36 | **76.88** | **79.18** | not finished | **76.21** |
| `rx_clk` | 120 | 126.47 | 125.91 | 131.15 | 129.23 | not finished | 136.71 |
| `tx_clk` | 120 | 143.70 | 185.56 | 146.07 | 143.23 | not finished | 143.60 |
| `sys_clk` | 125 | 171.67 | 168.15 | 151.72 | 152.37 | not finished | 155.45 |
| `bx_ref` | 40 | 52.31 | 46.39 | 50.26 | 49.82 | not finished | 49.79 |

Router1 took 2,535, 2,438 and 2,217 s on seeds 1, 2 and 4. On seed 3 it
still had 29,777 arcs to route after 8,799 s (39,583 after 5,502 s),
while other place-and-route jobs shared the machine, and the run was
stopped at the end of the round.
No finished seed meets `core_clk`, so nextpnr stopped after writing each
route and no bitstream was packed. Seed 1 stays below the 77.71 MHz of 2907dbd.

Seed 1 is now limited by ghost filter 7 and back end 3, which the placer
spread over the die. The path leaves the filter's `out_id` register at
(86,60), runs through the filter's output valid term and ends in the
select queue of back end 3 at (47,80):

```
clk-to-q  0.40   0.40 Source core.ghost[7].filter.out_id_TRELLIS_FF_Q.Q
routing   1.68   2.08 Net core.released[817] (86,60) -> (113,57)
routing   3.83  10.97 Net core.ghost[7].filter.out_valid_LUT4_A_Z[3] (98,61) -> (47,91)
2.19 ns logic, 10.81 ns routing, 13.01 ns
```

Only the three endpoints of that path are below 79.59 MHz on seed 1; the
next is the hit from the link-to-core buffer of group 1 into a grouping
(12.56 ns). That hit path limits seeds 2 and 4 (12.63 and 13.12 ns, 2.92
and 2.82 ns of it on the route from the buffer at the left edge into the
grouping region).

We tried one region per group for its two ghost filters and its back end
(5beaeb3), groups 0 and 1 at the top of the die and groups 2 and 3 on the
right, each with 12,400 cells in 1,400 to 1,950 logic tiles. Seeds 1, 2
and 4 were still in strict legalisation after 15 minutes and were
stopped, and e5677f1 takes the regions out again. By count the regions
had room (690 FF tiles and 100 LUT RAM tiles each). We did not trace the
cause. The shell regions failed in the same way while core cells could
settle in them, because the legaliser rips up only single cells, but
regions that keep the rest of the core out were not tried.

## Hold and crossings

| Crossing | Bound (ns) | tenth, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| `bx_ref` to `rx_clk`, BX toggle and count | 3.170 | 1.967 | 2.000 | 2.057 | not finished | 2.012 |
| `bx_ref` to `tx_clk`, BX toggle and count | 3.170 | 2.493 | 2.170 | 2.187 | not finished | 2.190 |
| `bx_ref` to `core_clk`, longest | 5.750 | 4.744 | 1.413 | 1.401 | not finished | 1.355 |
| `bx_ref` to `core_clk`, shortest | -5.519 | 0.779 | 0.633 | 0.633 | not finished | 0.633 |
| `core_clk` to `rx_clk`, divider check mark | 1.080 | 0.957 | 0.941 | 0.941 | not finished | 0.941 |
| `core_clk` to `tx_clk`, divider check mark | 1.080 | 0.973 | 0.914 | 0.973 | not finished | 0.967 |
| `rx_clk` to `core_clk`, link-to-core buffer | 7.330 | 5.653 | 6.755 | 6.573 | not finished | 6.341 |
| `core_clk` to `tx_clk`, core-to-framer buffer | 7.330 | 3.184 | 4.650 | 5.073 | not finished | 4.951 |
| Hold within one clock, worst slack | 0 | **-0.037** | 0.059 | 0.059 | not finished | 0.059 |
| Hold on LUT RAM write pins, worst slack | 0 | **-0.037** | 0.078 | 0.078 | not finished | 0.083 |

Every crossing of the image is within its bound on every routed seed and
every synchronizer is confirmed. The check's other misses are the SDRAM,
Ethernet and status crossings, which the image does not contain yet.
Every one of the 12,311 shell cells is in its region on every routed seed.

## Hold on LUT RAM write addresses

The misses of the tenth route were on write address pins, 0.680 ns
against 0.267 ns of hold on seed 4, from `forming_slot` of a grouping. We
reran that seed on the netlist of 85d5e73 (structurally the tenth route's,
with other names). It placed differently and met hold (worst 0.058 ns on
`WAD0` from `snap_slot`), but missed the divider check mark to `rx_clk`
(1.112 against 1.080 ns) and reached 72.87 MHz. A design of 480 LUT RAMs
(`tests/ram_address_hold.py`) gives the miss again, from an FF in slice C
of the RAM tile to the `C0` input of its own write port:

```
-0.037 ns  arrival 3.236  hold 0.267  ram[155].write_enable (48,27 SLICEC.FF0)
           -> ram[215].memory RAMW_SLICE C0 -> WADO2 -> DPRAM_COMB3 WAD2 (48,27)
```

Paths from the next tile or further had at least 0.099 ns of slack there.
nextpnr does not repair hold, so the flow now moves every FF that lies in
the tile of a RAM whose write address it drives to the nearest legal site
outside it before routing. In the test design the worst write address
slack goes from -0.037 to 0.092 ns with 7 FFs moved. In the image it moved
13, 8, 5 and 9 FFs on seeds 1 to 4, mostly `forming_slot` and `snap_slot`
of the groupings and `out_item` of the back ends' coordinate stage, and
every routed seed meets hold. This removes the placement that missed; it does
not make nextpnr time hold, so the routed check still decides each run.

## Not run

No bitstream was packed. Seed 3 did not finish routing in the time of
the round, so it has no timing, hold or crossing figures. On the RTL and
flow of this record the theta top-level bench (14 of 14 runs), the unit
benches of the BX counter, the supervisor and the late alignment, the
routed crossing check test, the RAM address hold test and the theta
synthesis and pack with its region check pass. The phi bench cases, the
phi image and the rest of CI were not run.

The placement of seed 1 is in `runs/theta-pnr-11-placement.png`.
