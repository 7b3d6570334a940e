# Phi image, third area round

Every core unit and the link path were cut again with the model left as
it was, so each step is checked bit for bit by its unit testbench and the
top-level bench. The unit chapters of the specification hold each step
and its command. Out of context (`scripts/ooc.sh`, seed 1, counters kept):

| Unit | Before (LUT, FF, MHz) | After (LUT, FF, MHz) | Main change |
|---|---|---|---|
| `sl_front_pair` | 12,543, 7,262, 114.5 | 8,519, 6,442, 110.4 | compare chains shared by three ages, fit stages of two operands, chi-square and queue entries in EBR |
| `sl_ghost_filter` | 2,656, 2,334, 138.3 | 2,383, 2,342, 128.3 | four key compares per carry chain, flip-flop clears for the bookkeeping |
| `matcher` | 4,697, 2,056, 111.3 | 3,053, 2,069, 116.5 | hit stores and the hold record in EBR |
| `chamber_refit` | 4,373, 2,695, 114.7 | 2,462, 2,256, 113.7 | shared residual lanes, squares from EBR, operand selection inside the carry cells |
| `chamber_back_phi` | 4,102, 2,290, 120.7 | 3,314, 1,974, 113.7 | filter history in LUT RAM, one late-kill query path |
| BX buffers, framers, scheduler | | about 1,060 less per image | narrower stored BX, CRC switched for empty slots |

Two flow changes came with it. `scripts/trim_carry_outputs.py`
disconnects carry outputs that nothing reads, because nextpnr adds a
two-LUT feed-out cell to every chain whose top COUT is connected (1,015
chains in this image). And Yosys now runs on one thread, because its
threaded `opt_clean` crashed twice on the flattened image (the refit of
an earlier round, reverted then, synthesizes now).

`bash scripts/synth_pack.sh PHI` on the RTL of commit e286ea4:

```
Info:               DP16KD:     192/    208    92%
Info:           MULT18X18D:     152/    156    97%
Info:           TRELLIS_FF:   67139/  83640    80%
Info:         TRELLIS_COMB:   80589/  83640    96%
```

| Run | Commit | Logic cells | FFs | EBR |
|---|---|---|---|---|
| first synthesis | 602a24c | 213,531 (255%) | 98,462 (117%) | 124 |
| second round | 24ce0a1 | 118,541 (141%) | 72,500 (86%) | 124 |
| third round | e286ea4 | 80,589 (96%) | 67,139 (80%) | 192 |
| own carry-chain map | 47e0d95 | 79,053 (94.5%) | 67,139 (80%) | 192 |
| multiplier registers in the blocks, C table read as an OR | 6fbdc96 | 78,356 (93.7%) | 61,805 (74%) | 192 |

The last row is the CI synthesis of a clean clone of 6fbdc96, which also
gives the theta image at 55,742 logic cells (66.6%), 45,923 FFs, 108 EBRs
and 104 multipliers. The carry map (see the specification's carry-chain
chapter) removes the feed-in and feed-out cells of nextpnr, and the
multiplier blocks now hold their own operand and product registers.

The logic now fits, but only just. The EBRs went up by 68 to take the
matcher's hit stores and hold record, the SL queue entries, the chi-square
tables and the refit squares out of LUTs. Every unit is still above the
customer's estimate.
