# Drift-tube segment finder

The segment finder is a Level-1 trigger processor for drift-tube muon
chambers. One Verilog source builds two images for the LFE5U-85F
(speed grade 8, CABGA756) on the trigger board, selected by the top-level
parameter `IMAGE`:

- `PHI` pairs SL1 and SL3 segments of four chambers into chamber
  primitives.
- `THETA` fits one SL per chamber across eight chambers and sends the
  better chamber of each pair.

Hits arrive on four LVDS link groups at 480 Mb/s per pair. Each group's
hits pass through grouping, laterality pruning, an SL fit and a ghost
filter, and in the phi image through the matcher, chamber refit and chamber
filter. Global coordinates come from piecewise-linear arctangents. Every
primitive leaves on its output link exactly 32 BX after its newest hit
arrived. The core runs at 80 MHz, the links at 120 MHz with a 240 MHz edge
clock, and the shell on a 125 MHz crystal.

A bit-exact Python model in `model/` owns the algorithm, the ROM contents
and the efficiency figures, and writes the testbench cases.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design as built, unit by unit, with its figures |
| `doc/interface.rst` | ports and pins, frames, primitive slot, register map, host protocol |
| `doc/design_review.rst` | review findings, fixes and the checks that cover them |
| `runs/` | records of the place-and-route and other runs that decided something |

## Build and test

The machine needs Yosys (with `read_slang`), nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog, SymbiYosys and Python 3 with numpy and pytest.
`.ci/run` installs make, ccache and the Python packages and checks that
the tools are there.

| Command | What it does |
|---|---|
| `make test` | every CI check in parallel, ending with a line `N passed, N failed in T s` |
| `make tables` | regenerates the ROM contents in `rtl/rom/` |
| `make cases` | regenerates the testbench cases in `tests/cases/` |
| `make figures` | reruns the model's figures and puts their tables into the specification |
| `make model` | runs the Murphi protocol models (installs `rumur`; outside CI) |
| `make pnr IMAGE=PHI SEED=1` | full place and route of one image (outside CI) |
| `make release SEED=1` | every release check from a clean checkout, seeds `SEED` to `SEED + 3`, figures in `build/release/summary.txt` (outside CI) |

`make test` is the test command that `.ci/run` calls.

## Model figures

The model owns the efficiency and ghost-rate figures. These come from
`make figures` on the model of commit 8489ea6; the specification's
figures section has the full tables, the definitions and the command behind
each one. The scheduler's runner-up raised the theta ghosts at 100 kHz of
noise from 12.4% to 12.5%, because a slot that a late kill used to leave
empty now carries the runner-up.

| Run (`python3 model/figures.py efficiency`) | Phi efficiency | Theta efficiency | Theta ghosts per muon |
|---|---|---|---|
| single muons | 100.0% | 99.9% | 0.1% |
| 95% hit efficiency | 87.8% | 95.0% | 5.0% |
| noise 20 kHz per cell | 99.6% | 99.9% | 0.3% |
| noise 100 kHz per cell | 87.9% | 99.5% | 12.5% |
| pileup 0.02 per chamber per BX | 98.7% | 98.3% | 0.2% |
| pileup 0.05 per chamber per BX | 97.1% | 96.3% | 0.5% |

The phi image gives no ghost primitives in these runs.

| Run | Result |
|---|---|
| Fit load at about one hit per BX per SL (`figures.py fit-load`) | 0.29 to 0.47 fits requested per BX per SL against two slots; 4.0% to 6.9% of requests dropped at their deadline |
| SL1 and SL3 segments -8 to 8 BX apart (`figures.py matcher`) | 99.7% of 680 phi muons, every primitive exactly 32 BX after its newest hit |
| Muons repeated 64 and 128 BX later (`figures.py 64bx`) | 100% of repeats found in both images |
| Twin laterality hypotheses (`figures.py ghosts`) | one segment and one primitive per muon, no ghosts, both images |
| Overlapping muon pairs (`figures.py ghosts`) | 71.4% (phi) and 62.8% (theta) of SL tracks get a segment |

Two fits per BX per SL are enough for the rate. The drops come from the
deadline of the SL front, not from the slot count.

## Status

Image figures below come from the place-and-route runs recorded in
`runs/`, phi from the RTL and flow of 1fe1eb9, whose phi RTL is that of the
last commit (`runs/phi-pnr-8.md`, placement only), and from 7d91b96
(`runs/phi-pnr-4.md`, routing), theta from the RTL and flow of 38e8e33,
whose theta netlist equals that of the last commit
(`scripts/netlist_compare.py`, `runs/theta-pnr-12.md`), unit figures from
the out-of-context runs named in the specification's budget section and in
`runs/phi-back-ooc-3.md`, and simulation results from the last commit.

| Requirement or deliverable | State |
|---|---|
| Bit-exact model of every unit in both images, ROM generators, stimulus writer | met; 506 model tests, of which 498 pass and 8 are listed third-item misses (known issue 32) |
| Top-level testbench against the model, both images | met; 33 of 33 runs pass, every slot compared bit for bit, every tx release checked for zeros until the first frame at the pattern phase |
| Fixed pin-to-pin latency of 32 BX | met in simulation on every case run, after each domain's reset and after a BX clock loss; a group 0 that aligns after the supervisor's 2 ms time-out now aligns the counter, shown at unit level (known issue 33) |
| Every unit's unit testbench, written apart from the unit | met for the links, BX buffers, time base, supervisor, SL front, SL fit, ghost filter, matcher with refit, refit proofs and back ends |
| Ghost filter equivalence with a one-segment reference | bounded check to 17 cycles at reduced size passes; unbounded proof open |
| Register-bus and SDRAM protocols model-checked | met (`make model`, three rumur models, 17 planted faults caught) |
| Every port on its pin with its I/O standard | met; the pin plan is checked against the Trellis database |
| Each unit at 107 MHz out of context (160 MHz for the link logic) | met by every unit on seeds 1 and 2 at 03f900e with the flow of that commit (specification, budget section); with the enable folding of 3005624 the theta back end fell to 106.45 MHz on seed 1, and with the chamber filter's replay (49caa6c) the phi back end reaches 115.17, 115.21 and 117.79 MHz (5,717 LUT4, seeds 1 to 3, `runs/phi-back-ooc-3.md`) and the theta back end 114.81 MHz (3,632 LUT4, seed 1, with the tile lookups of 4c1aeab, `runs/phi-back-ooc-2.md`); the matcher and refit reach 114.09 and 114.69 MHz (2,416 LUT) and 115.96 and 116.67 MHz (1,971 LUT) on seeds 1 and 2 after the kill tests in tile groups (`runs/phi-area-2.md`); the other units were not timed again with the folding |
| Phi image fits the LFE5U-85F | logic fits: 81,580 logic cells (97.5%), 65,425 FFs, 200 of 208 EBRs, 152 of 156 multipliers at 1fe1eb9, 1.56 times the customer's estimate and above the 71,870 of the RTL before the kill-path repairs (known issue 2); no seed left strict legalisation with the chamber-pair halves in 127 minutes (`runs/phi-pnr-8.md`); at 97.9% (2907dbd) seeds 1 and 2 legalised (`runs/phi-pnr-6.md`) |
| Theta image fits the LFE5U-85F | 56,890 logic cells (68.0%) at 38e8e33, whose theta netlist equals that of the last commit; with the shell regions and the grouping regions, all four seeds routed without `--timing-allow-fail`, `rx_clk`, `tx_clk`, `sys_clk` and `bx_ref` met, `core_clk` **71.11**, **79.38**, 80.37 and **79.10** MHz on seeds 1 to 4 against 80, seed 3 meeting every clock, crossing and hold with its bitstream packed, the committed seed 1 below the 77.71 MHz of 2907dbd (`runs/theta-pnr-12.md`; the netlist of 59466bc reached 76.88, 79.18 and 76.21 MHz on seeds 1, 2 and 4, `runs/theta-pnr-11.md`; 76.36 to 71.10 MHz at 291bf63, `runs/theta-pnr-10.md`) |
| Place and route of the phi image at 80 MHz | **open**: the image places, but no router has finished it in seven rounds (the fifth, at 97.9% with the halves, in `runs/phi-pnr-6.md`; the sixth, at 98.6%, and the seventh, at 97.5% with the filter's replay, did not legalise, `runs/phi-pnr-7.md`, `runs/phi-pnr-8.md`): at 96.4% of the logic (`runs/phi-pnr-2.md`), at 85.1% (`runs/phi-pnr-3.md`), and at 84.75 to 85.9% with the enable folding (`runs/phi-pnr-4.md`), where the best router1 run without region constraints had 266,339 of 361,574 arcs left after 4.0 h of routing, the best with one region per chamber pair 247,941 after 68 minutes and falling at 14 arcs per second, and router2's overuse rose again in its fourth iteration; no phi timing, hold or crossing figure exists |
| Routed hold and crossing check | built (`scripts/routed_check.py`, run by `make pnr`), and it confirms the synchronizer of every asynchronous crossing; on the four theta routes of 38e8e33 every synchronizer is confirmed and hold is met (worst 0.059 ns after the assumed uncertainty, 0.078 ns on a LUT RAM write address, since the flow moves the FFs that address a LUT RAM out of its tile), and every crossing is within its bound on seeds 1, 3 and 4; on seed 2 one link-to-core buffer takes 7.425 ns against 7.33 (known issue 9, `runs/theta-pnr-12.md`) |
| CI (`make test`) | 20 checks; a clean clone of d35e041 passed all 20 in 1,558 s (26 min) on a machine that also ran four phi placements, and one of f0373d6 (19 checks) in 1,116 s beside eight place-and-route jobs, set by the phi synthesis and pack (1,549 and 1,107 s), so twenty minutes is met only on the lighter load (known issue 30) |
| SDRAM spy buffer, Ethernet, register bus | **open**: not built; pins held inactive and checked so in the top-level bench |
| Shell in identical fixed regions in both images | met for theta: `scripts/pnr.sh` applies the regions to the theta image, and every theta placement since 73e0b4d legalised with them, all shell cells in their regions on every routed seed (12,203 at 291bf63); **open** for phi, whose core does not fit beside them (known issue 36) |
| Full-size runs as one make target | built (`make release`); not yet run as a whole; the four theta seeds of 291bf63 routed and miss `core_clk`, and no phi seed routed (known issues 8 and 37) |
| 10 ms recovery after BX clock loss | **open** with the data sheet's maximum PLL lock time |

## Known issues

Each entry names its cause. Entries marked *unit* are out-of-context
figures of `scripts/ooc.sh`.

1. **The phi image places but does not route.** Four rounds have missed
   it. The first got no placement (one reset signal per logic tile, fixed
   by folding small resets into logic). In the second, at 94.7 to 96.4% of
   the logic, router1 had 127,690 of 373,826 arcs left after 149 minutes
   at best (`runs/phi-pnr-2.md`). The third cut the image to 85.1% in a
   round that counted logic cells only, after a probe image at 84.2% had
   routed in 2 h 6 min, and still had about 250,000 of 361,000 arcs left
   after 53 minutes (`runs/phi-pnr-3.md`). The fourth folded the 697
   clock enables of a single FF into logic, which made the theta image
   route, and ran eight router1 and two router2 runs of the phi image at
   84.75% (`runs/phi-pnr-4.md`): the best had 266,339 of 361,574 arcs left
   after 4.0 h, and router2's overuse fell for three iterations and rose
   in the fourth. Per 1,000 router1 iterations phi gains about a
   third of the arcs that theta gains, at three to ten times the search
   time. A wire-demand estimate of the placement (`scripts/wire_demand.py`)
   puts the phi image at 1.8 times the theta image's demand per tile, with
   its peak where the static placer mixed the chamber matchers and refits
   with the SL fronts, and bands along the segment buses between the SL
   fronts and the ghost filters, which the placer put in opposite halves
   of the die. Region constraints that keep each chamber pair's units in
   one half of the die (`constraints/floorplan_phi.py`) helped router1,
   with 247,941 arcs left after 68 minutes, but its rate was down to 14
   arcs per second, about five more hours. The repairs of the fifth round
   took the image to 94.5% (see 2), where those halves no longer placed,
   because they left out the tiles of the shell regions that the flow
   does not apply (`runs/phi-pnr-5.md`). The halves now hold every row
   they name and overlap by 16 rows, and they legalise at 94.5%, with a
   little less wire than no regions. A region per chamber legalises as
   well, and regions by unit kind from the input to the output edge did
   not legalise (`runs/phi-area-1.md`). At 97.9% (2907dbd) the halves
   legalise on seeds 1 and 2, and router1 had 315,754 and 344,724 of about 406,700 arcs left after about an hour of routing, when the runs had to end
   (`runs/phi-pnr-6.md`). At 98.6% (82a5670, with the exact kill path)
   none of four seeds left strict legalisation in 76 minutes
   (`runs/phi-pnr-7.md`), and at 97.5% (1fe1eb9, with the filter's
   replay) none in 127 minutes (`runs/phi-pnr-8.md`). Not tried: the model-changing area cuts of the units'
   chapters. No phi routing, timing, hold or crossing figure exists.
2. **The phi image is 1.56 times the customer's estimate.** Three area
   rounds brought it from 213,531 logic cells (255% of the device) to
   80,610 (96.4%) at bbd6b4d, and a fourth round, which cut logic cells
   only and let FFs grow, to 71,203 (85.1%) and 60,983 FFs at f696232,
   against 52,400 LUTs estimated. With the receiver's round and the
   enable folding it is 70,886 logic cells (84.75%) at 7d91b96, and the
   registered late-kill answer of fce6267 adds about 900 LUT4. The
   kill-path repairs since then (the scheduler's runner-up and held-item
   queries, the chamber filter's records of 82a5670 and now its replay,
   see 32) take it to 81,580 logic cells (97.5%), 65,425 FFs and 964
   distributed-RAM write cells at 1fe1eb9 (`scripts/synth_pack.sh PHI`),
   1.56 times the estimate and 9,710 cells above the 71,870 of the RTL
   before those repairs. Four attempts to win the cells back have missed
   that figure:
   - a search of the synthesized image for logic that could go
     (duplicates, kept registers, shared RAM read ports) found none
     (`runs/phi-area-1.md`);
   - the matcher's and refit's kill tests and selections in tile groups
     and the refit's range test against the sign saved about 540 cells
     (`runs/phi-area-2.md`);
   - the late-kill lookups in tile groups (about 1,000 cells in phi) and
     the filter's records in distributed RAM and by slot took the phi
     back end from 6,776 to 5,856 LUT4 out of context
     (`runs/phi-back-ooc-2.md`);
   - the replay in place of the records, with the scheduler's late-kill
     answers taken from the filter and relations reaching 10 candidates
     back, took the back end to 5,717 LUT4 and the image from 82,479 to
     81,580 logic cells (`runs/phi-back-ooc-3.md`).
   What limits it is the exact kill path: each phi back end is 5,717 LUT4
   against 3,006 before the repairs, of which the late-kill bits of the
   16 history slots (two 32-way selections each) and the replay's 160
   slot pairs are the largest parts. Every unit is above its estimate;
   the specification's budget section has the figures and each unit's
   chapter what limits it. A cut of the grouping's compares over the two
   core phases (about 450 LUTs per SL) needs the model's first
   path-finder step one cycle later, which cost 0.64 point of phi
   efficiency at a pileup of 0.05 per chamber per BX on the
   specification's seed (0.21 point on average over eight seeds), so it
   was not made. The refit could take its kill tests from the matcher's
   alive flags (about 1,600 cells in phi), but a ghost filter can give a
   slot to a new segment while the pair is in the refit, so the outputs
   would change.
3. **Units over their estimate** (*unit*, seed 1, RTL of 03f900e):
   `sl_front_pair` 7,474 LUTs against 5,200 for two SLs (112.9 MHz);
   `sl_ghost_filter` 2,348 against 1,200, where the exact 32-slot compare
   alone needs about 1,500; `matcher` 2,416 and `chamber_refit` 1,971
   against 2,000 per chamber for both (seed 1 after the tile-group kill
   tests, `runs/phi-area-2.md`); `chamber_back_phi` 5,717 against 1,200
   (49caa6c, with the filter's replay, `runs/phi-back-ooc-3.md`);
   `link_rx_logic` 931 against 800. The ghost filter keeps its
   96-bit payload in three EBRs against two in the architecture. The units'
   chapters list further cuts that need model changes, the largest being
   the grouping's compares shared over the two core phases (about 3,500
   logic cells in phi, see 2).
4. **EBR use above the estimate.** Storage moved out of LUTs in the third
   and fourth area rounds, so the phi image uses 200 of 208 EBRs against
   132 estimated, and 152 of 156 multipliers. 8 EBRs are left for the spy
   buffer, whose FIFO needs two.
5. **Recovery misses 10 ms at the PLL's maximum lock time.** We took the
   maximum lock time as 15 ms from the ECP5 family data sheet (sysCLOCK PLL
   timing) but could not confirm the figure from a copy of the data sheet, so
   it is marked assumed. The recovery then takes about 15.3 ms. The testbench
   measured 0.30 ms with the PLL model's typical lock time, which is itself
   an assumption. A holdover reference for `PLL_BX` is weighed in the
   specification, not built.
6. **Ghost filter proof is bounded.** The equivalence check reaches 17 cycles
   at 4 entries, which covers entry, verdict, release, ring wrap and late
   kills, but not the wrap of the 32 release indexes or the 7-bit id; those
   are covered by random simulation only. An unbounded run (`abc pdr`) gave
   no verdict in 15 minutes.
7. **Not built:** register bus, UDP engine and RGMII MAC, SDRAM controller
   and spy buffer. Unit counters therefore have no reader, and synthesis
   trims them, so the image's figures leave out the counter logic. Link
   offsets and domain reset commands are tied off in the top level until
   the register bus exists. The top-level bench checks only that the
   SDRAM and Ethernet outputs hold their inactive levels.
8. **Release checks run one by one only.** `make release` has not run as
   a whole. On the RTL of 4013db5, run step by step: the four-state start-up
   passes both images (every domain out of reset at 332 µs, 4,799 samples of
   57 output pins over 400 BX, none unknown, 18 and 21 minutes in Icarus);
   the netlist smoke test passes the theta image (1,280 slots, no
   mismatch) and was not run on the phi image, whose synthesis and
   Verilator build take over an hour; the line coverage of the 31 top-level
   runs is 98.2% of 2,216 RTL lines (`supervisor.v` 91.0%, `crc4.v` 0%
   because Verilator counts no line in its functions). The rated input
   passes on both images for the release's 40,000 BX (every SL at 1.0000
   hits per BX, 40.00 Mhits/s, 160,000 slots each, no mismatch). Of four
   theta seeds without `--timing-allow-fail`, two routed and two had not
   finished (see 37), and the phi image has never routed (see 1).
9. **Routed crossings miss their bounds by chance of placement.** nextpnr
   does not time the crossings between the BX clock and the link and core
   clocks, so each route lands them where the placement puts the
   registers. On the theta routes of fce6267 hold is met everywhere (worst
   0.058 ns after the assumed uncertainty), and seed 1 misses the
   `bx_ref` to `rx_clk` count (3.96 against 3.17 ns), the divider-check
   mark to `rx_clk` (1.11 against 1.08 ns) and the link-to-core buffer
   (7.38 against 7.33 ns), seed 2 the `bx_ref` to `tx_clk` count (3.74
   against 3.17 ns) (`runs/theta-pnr-5.md`). On the routes of 14d3bce hold
   is met (worst 0.059 ns), seed 3 meets every bound, and seed 1 misses
   the divider-check mark to `rx_clk` (1.90 against 1.08 ns) and the
   link-to-core buffer (7.67 against 7.33 ns) (`runs/theta-pnr-6.md`).
   With the shell regions (73e0b4d, seeds 1 and 2) hold is met (worst
   0.017 ns), the marks and the buffers are well within their bounds, and
   the `bx_ref` to `rx_clk` count misses (4.56 and 3.85 against 3.17 ns),
   on seed 1 on a clock
   enable of group 0's rx count that spans from `rx_base` to the far side
   of `link_in0`, and the
   shortest `bx_ref` to `core_clk` path misses its lower bound on seed 1
   (0.64 against 0.73 ns) (`runs/theta-pnr-7.md`). The routes of 2907dbd
   miss the same two bounds (4.37 and 3.97 ns on seeds 1 and 2, and 0.64
   ns on seed 1, `runs/theta-pnr-8.md`). The BX counter of 5dffa66 takes
   the toggle and count on the falling core edge and loads the rx count in
   phase 2 alone, and every crossing is within its bound on the routed
   seeds of 291bf63 (`bx_ref` to `rx_clk` at most 2.15 ns against 3.17,
   shortest `bx_ref` to `core_clk` path at least 0.78 ns against -5.52,
   `runs/theta-pnr-10.md`). Seeds 1 and 4 of 291bf63 missed hold inside
   `core_clk` by 0.037 ns, after the assumed uncertainty, on write
   addresses of distributed RAMs. Since the flow moves every FF that sits
   in the tile of a LUT RAM whose write address it drives before routing
   (`constraints/ram_address_hold.py`), hold is met on the routed seeds of
   38e8e33 (worst 0.059 ns, 0.078 ns on a write address; the repair is
   checked by `tests/ram_address_hold.py`, which routes 480 LUT RAMs with
   and without it). Every crossing is within its bound on seeds 1, 3 and
   4 of 38e8e33, and on seed 2 one link-to-core buffer takes 7.425 ns
   against 7.33 (`runs/theta-pnr-12.md`). The crossings still rest on the
   placement, since nextpnr does not time them. The check's clock uncertainty
   allowances (0.30, 0.50 and 1.00 ns) are assumed, because no skew figure
   could be read from the data sheet, and the check reports the SDRAM,
   Ethernet and status crossings of the specification as missing until
   they are built.
10. **Assumed device figures:** the DELAYF tap step (25 ps, from the vendor's
    simulation library), the EHXPLLL phase step and zero-degree setting, the
    1 ms PLL reset pulse, the loop-filter settings, and the SDRAM timing
    grade. Each is marked in the specification.
11. **Receiver eye scan:** the specification's claim that a 128-tap scan
    always holds a whole eye is wrong for some arrival phases, where a
    partial eye can win (about 850 ps of margin instead of 1,040 ps). The
    links chapter also gives two lengths for the scan.
12. **Verilator and the DELAYF model:** Verilator runs the shared DELAYF
    model's intra-assignment delay as a blocking wait and drops edges once a
    delay exceeds one bit. The top-level bench uses its own model
    (`tb/top/DELAYF.v`); the shared model is still the old one.
13. **Efficiency limits shown by the model:** with the link full (about one
    hit per BX per SL, mostly noise) the phi image finds 31.5% of muons; at
    95% hit efficiency it finds 87.8%, because the phi image sends only
    chamber primitives and a muon with three hits in one SL is often lost;
    overlapping muons lose segments when a mixed four-hit group ties with
    the real one; theta sends an extra three-hit primitive for about one
    muon in eight at 100 kHz of noise per cell.
14. **Late-kill table:** if the same ghost-filter slot is late-killed twice
    within about 25 BX, the first record is overwritten and a theta
    primitive built on that segment is not cancelled. This is counted. In
    phi only the chamber filter's entry asks the table; the filter keeps
    the late kills of its own slots, which no second kill overwrites.
15. **No spare cycle in the phi latency.** A pair issued at the matcher's
    deadline reaches the output scheduler in its last input cycle (0.5 BX
    of margin). The two BX-indexed crossings have 8.33 ns each; on the
    routed theta image of bbd6b4d their longest paths are 6.20 ns and
    4.99 ns against the check's 7.33 ns bound.
16. **Model simplifications:** hits carry no time resolution beyond the
    1/32-BX TDC step, the laterality table is built from tracks up to 45
    degrees, and the model does not bound the refit's hit values to the
    18-bit multiplier inputs, which the RTL assumes (no generated case has
    exceeded them).
17. **The phi image sends chamber primitives only.** A muon that leaves a
    segment in one SL alone gives no primitive; single-SL primitives would
    need a second path into the back end.
18. **Alignment time:** the receivers align in about 0.245 ms against the
    0.22 ms budgeted for the eye scan, hunt and deskew; the recovery total
    is dominated by the PLL lock time in any case.
19. **Multiplier registers in the DSP blocks rest on our own model.** Yosys
    has only a black box for MULT18X18D, so the proof that the instantiated
    blocks equal the plain registers uses a model written from the cell
    library's parameters (`tb/unit/dsp_check`). nextpnr does not time the
    path inside the block from its input to its output register.
20. **One path finder per SL, where the requirements describe parallel path
    finders.** The SL front forms one group per core cycle, which is all
    that laterality and the fit (one start per cycle) can take, and in the
    model only the oldest snapshot with groups left ever stepped, so four
    finders gave exactly the groups of one. We kept one and saved about
    4,000 LUTs per SL pair. Parallel finders would only help with a wider
    fit, so this stays listed until that is decided.
21. **Yosys runs on one thread.** Its threaded `opt_clean` (used for modules
    of over about 20,000 cells) crashed twice on the flattened phi image,
    so the flow sets `YOSYS_MAX_THREADS=1`. The crash itself was not traced
    inside Yosys.
22. **Our carry-chain map is out of the flow.** With it, router1 routed
    the theta image about ten times slower than with Yosys's map and did
    not finish it in 40 minutes. The open first carry input of its chains
    is the cause: with that input tied to a constant, router1 ran at the
    speed of Yosys's map. router2 routed the image with our map, so no arc
    is unroutable; why router1 stalls was not traced inside nextpnr. The
    images therefore carry nextpnr's feed-in cells again (about 1,500
    logic cells in phi). The map and its proof stay in CI, so that it can
    return. Its configuration list is not checked for staleness; it was
    last refreshed for the RTL of 6fbdc96. The refit's hand-built carry
    chains get 204 feed-in cells in any case.
23. **Planted faults:** eight of the sixteen rows of
    `tests/planted_faults.tsv` lost their lines in the area rounds, and five
    rows were drawn after the fourth. The eight live rows, one of them in
    the pin plan, are all caught. One new row (the grouping's entry
    position kept without a hit) was missed at first and is caught since
    the SL front vectors put a random word on an SL without a hit.
24. **The images are not proven equal to their RTL.** The flow folds small
    synchronous resets and one-FF clock enables into logic with Yosys's
    `dfflegalize`; its test proves the folding on a small design only. The
    theta netlist passes the `clean` case in simulation (netlist smoke test,
    see 8), which is not a proof, and the phi netlist has not been
    simulated.
25. **The theta image misses 80 MHz on `core_clk`.** Its route of
    7d91b96 reached 67.39 MHz (71.86 at bbd6b4d, `runs/theta-pnr-4.md`),
    limited inside one back end, which fce6267 cut with a registered
    late-kill answer (70.12 and 74.05 MHz, `runs/theta-pnr-5.md`). The
    worst path then ran from a link-to-core buffer's hit register at the
    left edge into an SL front's grouping at the right, and the repairs of
    14d3bce took the image to 66.27 and 61.18 MHz on that path
    (`runs/theta-pnr-6.md`). With the shell regions and the groupings kept
    beside their input regions (`constraints/floorplan_theta.py`), seeds 1
    and 2 of 73e0b4d reach 79.68 and 75.17 MHz (`runs/theta-pnr-7.md`). On
    seed 1 the path is the same, with the hit's route down from 5.81 to
    2.19 ns, and the rest is the spread of the grouping along its 13-row
    region. A second hit register at the SL front's input, with the buffer
    read one core cycle earlier, would take the route out of the compare
    path without changing the latency. This was not built. On seed 2 the
    worst path runs from a ghost filter to its back end, which have no
    regions and which the placer spread over most of the die's height.
    The scheduler's held-item queries of 2907dbd add 1,656 logic cells,
    and its seeds 1 and 2 reach 77.71 and 72.63 MHz (`runs/theta-pnr-8.md`),
    above the 70.12 MHz of seed 1 before the repairs but below its 74.05
    MHz on seed 2. Both now start at a copy of the core BX count that the
    placer put at the right edge, with a ghost filter or a back end at the
    left (4.5 to 4.7 ns of route). Regions per group for the ghost
    filters, the back end and the count copies that feed them are the
    next step; they were not tried.
    The routes of 5fcb288 took the count copies out of the worst paths
    (`runs/theta-pnr-9.md`). On the routes of 291bf63 (76.36 to 71.10 MHz,
    `runs/theta-pnr-10.md`) the worst path of three seeds was the load
    enable of the core count copies, formed from the falling-edge sample
    of the BX toggle that mends the crossings (see 9), with half a core
    period to reach copies across the die. Each count copy now takes its
    own falling-edge sample and forms its own load, and the routes of
    38e8e33, whose theta netlist is that of the last commit, reach 71.11,
    79.38, 80.37 and 79.10 MHz on seeds 1 to 4 (`runs/theta-pnr-12.md`). Seed 3 meets every clock; the committed seed
    1 is 6.6 MHz below the 77.71 MHz of 2907dbd. On every seed the worst
    path is the hit from a link-to-core buffer at the left edge into a
    grouping compare 30 to 40 columns away (2.0 to 2.8 ns of route for
    the hit alone), the path that the second hit register above would
    take out; it was not built.
26. **Logic-cell round, what rests on checks outside simulation.** The
    refit's 21-bit residual path rests on a bound over the coefficient
    table for hit values within the input rule, and the SL fit's narrowed
    sums trust every fit input within about 2,049 counts, which no check
    derives. The hand-built LUT4 and multiplexer branches (`ifdef
    SYNTHESIS`) of the grouping, refit and back end are proved equal to the
    simulated branches with Yosys's cell models, but no simulation runs
    them. The receiver's new logic was compared with the old by simulation
    only, and assumes an even `HUNT_LOCK`.
27. **Thin timing margins out of context.** After the logic-cell round the
    theta back end reached 107.2 MHz and the refit 108.3 MHz on seed 2
    against 107. The enable folding of 3005624 moved the theta back end to
    106.45 MHz on seed 1 at unchanged RTL, and only the two back ends were
    timed again with it (115.6 and 116.8 MHz at fce6267); the ghost filter's static placement failed to converge on
    three intermediate versions at seed 1 (two payload EBRs kept one site)
    for a cause not traced, and the final version places on seeds 1 and 2.
28. **Bench gaps found in the round.** The matcher bench never produces two
    SL3 stamps exactly 32 apart, so the later-stamp rule is checked
    exhaustively against the model outside the bench (matcher chapter);
    the receiver's faults case does not exercise the bad-frame window
    length (the align case does).
29. **The registered late-kill answer is theta's alone now.** The late-kill
    table's early queries, with their copy of the next cycle's records,
    added about 230 LUT4 to each back end of both images (fce6267). In phi
    the scheduler now takes its registered answers from the chamber
    filter's late-kill bits of the next cycle, and the table keeps the
    filter's entry query only. The ghost filters' late-kill vectors pass a
    32-way selection per history slot into the filter's replay and its
    late-kill bits, a path that out of context meets 107 MHz
    (`runs/phi-back-ooc-3.md`) and that a routed phi image still has to
    show. The bench that compares the
    early answers with the same-cycle ones, and the copy check of the rx
    time-base copies, were written with the change rather than apart from
    it. The copy check failed on a planted difference in the count of
    copy 2 (run by hand, not in the planted-fault table).
30. **CI takes 19 to 26 minutes, not twenty.** A clean clone of d35e041
    passed all 20 checks in 1,558 s beside four phi placements, and one of
    f0373d6 (19 checks, before the LUT RAM hold test) in 1,116 s beside
    eight place-and-route jobs. The phi synthesis and pack is the longest
    check in both (1,549 and 1,107 s, one core throughout), and the spread
    is the load of the machine. The clean clone of 2ce1d2d took 1,600 s,
    1,586 of them in the phi synthesis and pack. Yosys's `memory_libmap`
    rebuilds its index of the flattened image after each memory it maps
    (`runs/ci-time-1.md`). Mapping the memories unit by unit was about
    three times faster on the theta image but gave a different netlist (16
    fewer FFs, every cell name prefixed), so it is not used. Yosys runs on
    one thread (see 21).
31. **The bound on late-kill records against `id` reuse is checked on the
    model only.** The first item built on a segment that reuses an `id` is
    read at least 52 BX after the last kill of the old segment, above the
    record life of 48 BX (output chapter, Late-kill table). The model tests
    run the worst case, a killer 1 to 32 entries after its victim and the
    `id` back 128 entries after it, at three entry rates, and show that a
    rival 33 or 55 entries later no longer finds the victim. The ghost
    filter's RTL is compared with the model on history depths of 31 and 32
    entries, but no RTL bench runs the whole case through the late-kill
    table.
32. **A killed item can still cost a live primitive, or send an extra
    one, in rare cases.** Each scheduler entry keeps the best item and a
    runner-up and sends the runner-up when the best is cancelled at the
    handoff. In phi the chamber filter replays its history in every cycle
    without the late-killed candidates, and the scheduler reads the replay
    by `cid` at the handoff, at the last look and at its input, where an
    item read dead ranks below every item that is not. What is left:
    - a third item for one slot, worse than both held items, is dropped
      and lost when both held items are cancelled after it arrived
      (counted in `crowded_losses`); in phi this includes a live item that
      arrives before two losers whose killers come later, eight cases of
      the CHAINS set of `tb/unit/filter_port`, listed as known misses and
      marked as expected failures in the model tests;
    - a phi killer with a later stamp that is late-killed after the
      loser's reading still costs the loser, at most 9 BX before the
      killer's handoff (counted in the model's `revived_after_handoff`);
    - a late kill raised in the cycle before a phi reading reaches it
      through two candidates, and through each further candidate of a
      chain one cycle later;
    - a phi loser beaten by a candidate accepted after phase 0 of BX
      `stamp + 28`, by a killer at least 2 BX newer or by a candidate in a
      phase 1 cycle, which the refit never produces, is sent as well;
      `tb/unit/filter_port` lists four such cases as known misses;
    - with more than one phi candidate per BX, which the refit never
      produces, a filter slot can be written again while its item is
      still in the scheduler, and a present entry more than 10 candidates
      back takes no part in a duel (chamber filter chapter, Limits).
33. **The late group-0 alignment is shown at unit level only.** The
    supervisor now goes back to the counter alignment when group 0 aligns
    after the 2 ms time-out, holding the core and tx in reset for the
    alignment and 64 `sys_clk` cycles after it. `tb/unit/late_align`
    checks it with a receiver model. No top-level run has group 0 arriving
    after 2 ms, and no bench aborts a recovery during `S_LATE_ALIGN`.
34. **The first-frame check sees half of the bad frames by itself.** The
    framer sends zeros until the reader's first load after a tx release,
    and the top-level bench checks every release. A wrong early frame
    whose frame bit happens to match the pattern (phases 0, 1, 2 and 5)
    looks right, so the `tx_release` runs release tx in every one of the
    24 `tx_clk` cycles of 8 BX to reach the other phases.
35. **The reset structure check is conservative and looks at assertion
    only.** `scripts/reset_check.py` passes on both images since the BX
    buffers take their write-side reset through a register of the write
    clock and the core reset is asserted on `core_clk`. It follows resets
    through arithmetic and multipliers as if every input reached every
    output, judges a multi-bit synchronizer cell bit by bit, and does not
    look at how the resets are released.
36. **The phi core does not fit beside the shell regions.** The
    requirements ask for the shell in identical fixed regions in both
    images. `scripts/pnr.sh` applies `constraints/floorplan_shell.py` to
    the theta image, and every theta placement of 73e0b4d legalised with
    it. Earlier placements never left legalisation because `rx_base` and
    `tx_base` had fewer tiles than their FF control sets need (run record
    "Theta image, seventh place and route"). The core is kept out of the
    shell regions, which leaves it 72,480 LUT4 sites, and the phi core of
    974d6d6 already had about 73,800 LUT4; the phi image of 1fe1eb9 has
    81,580 logic cells in all. `scripts/pnr.sh` therefore places the phi
    image with its chamber-pair halves alone, and `shell_placement.py`
    fails every phi placement for the shell cells outside their regions.
    Letting the core use the free sites of the shell regions would give up
    the fixed regions, so it was not done.
37. **`make release` has not run as a whole.** Its steps ran one by one
    (see 8). Four theta seeds of 38e8e33 ran without an allow-fail option
    with the shell regions: seed 3 meets every clock and was packed,
    seeds 1, 2 and 4 miss `core_clk` (see 25, `runs/theta-pnr-12.md`). The
    phi image does not route (see 1), so the release cannot pass.
38. **The routed crossing check accepts a buffer LUT at a synchronizer.**
    It now confirms the first stage of every asynchronous crossing (fed
    straight from the source clock, feeding only its second stage), with
    explicit rows in place of the old catch-all, and the BX counter's
    alignment inputs pass two flops before any logic. It still accepts a
    single-input LUT (a buffer or inverter) before or after a first stage.
