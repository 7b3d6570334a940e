# Phi-only units, area at unchanged function

The phi image packs to 81,858 logic cells (97.9%) at 2907dbd. The matcher
and the chamber refit exist only in the phi image, so this round looked
in them, in the chamber pair and in its C table for logic cells that can
go without any change at their ports. Every cut keeps each unit's outputs
equal cycle for cycle for every input that keeps the units' input rules.

## Where the cells were

`python3 scripts/unit_area.py` on the phi netlist of 2907dbd
(`PHI-6cca525a49ce5b89`) gives the matcher 9,151 logic cells over its four
instances and the refit 8,294. By the nets that the cells drive:

| Unit | Net | Logic cells, four instances | What it is |
|---|---|---|---|
| matcher | `pairing[].usable` and the reductions behind it | about 2,500 | nine compare units per matcher, 25 carry cells and 19 LUT4 each |
| matcher | `slot_claim[].claim`, `alive_now` | 944 | the six 32-way selections of the arrival kill tests and the two alive reads of the record cycle, about 28 LUT4 each |
| matcher | `slot_state[].same_gen`, `claim_slot` | 832 | generation test, alive update and slot decode, three LUT4 per slot |
| refit | `lookup[].column[].selection` | 1,920 | 30 kill selections of 16 LUT4 per refit, and 165 more for their 2-way steps and compares |
| refit | `row[].tree` | 1,576 | the three adder trees, at one cell per bit |
| refit | `multiplier[].multiply.a_wide` | 720 | the OR of the three block words of the C table, one LUT4 per coefficient bit |

## Cuts

Three cuts were made, each committed on its own. The figures are
`OOC_SEED=N bash scripts/ooc.sh TOP OUT 107 FILE` at seeds 1 and 2 (LUT is
nextpnr's `TRELLIS_COMB`, which includes the counters that the image
leaves open), and Yosys logic cells of the same flow with the counters left
open, as in the image (LUT4 + 2 CCU2C + 6 DPR16X4, `scripts/unit_area.py`).

| Unit and cut | Yosys cells, image-like | LUT (ooc) | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| `matcher`, before | 2,311 | 2,520 | 1,927 | 112.01 | 114.65 |
| `matcher`, arrival kill tests and alive reads in 16-way groups | 2,205 | 2,416 | 1,927 | 114.09 | 114.69 |
| `chamber_refit`, before | 1,904 | 1,998 | 1,654 | 110.78 | 108.33 |
| `chamber_refit`, generation compare in the first LUT of each kill group | 1,887 | 1,983 | 1,654 | 115.82 | 116.78 |
| `chamber_refit`, range test against the sign | 1,875 | 1,971 | 1,654 | 115.96 | 116.67 |

Per chamber the three cuts save 131 logic cells out of context (104 in the
matcher, 27 in the refit) and about 135 in the Yosys netlist with the counters
open. A Yosys synthesis of `chamber_pair_phi` (two chambers and their
table, counters included) goes from 9,149 to 8,877 logic cells. Over the
four chambers of the image that is about 540 cells, 0.65% of the device,
against the 10,972 that separate the image of 2907dbd from its earlier
figure of 70,886. The phi-only units cannot close that gap without a change
of function.

- **Matcher kill selections.** Synthesis built every 32-way selection of
  the kill vectors from plain LUT4 multiplexers. The arrival kill tests
  and the alive reads now use the refit's 16-way groups, eight LUT4 of a
  logic tile with its `PFUMX` and `L6MUX21`, which nextpnr counts as no
  further cells.
- **Generation compare in the kill groups.** The first LUT of a 16-way
  group leaves its fourth input unused. A generation group now compares
  the selected bit with the item's generation bit there, and a LUT and a
  `PFUMX` per SL join the group halves. This takes the 2-way steps and the
  compares out of every kill test, in the refit and the matcher alike.
- **Residual range test.** The test read a 17-bit register whose upper four
  bits copy the sign. It now reads bits 20 to 8 of `~q`, and four kept
  LUTs compare three bits each with the sign, 9 LUTs per lane against 12.

## Checks

`tb/unit/matcher_refit/run.sh` passed on the final RTL in Icarus and
Verilator (12,879 matcher checks, 12,784 with the refit, and the three
collision sets). `tb/unit/refit_checks/run.sh` passed, now with a miter
proof of the synthesis branch of each kill test and selection of the
refit and the matcher against its simulation branch, and with the range
test proved over every 21-bit residual.

Planted faults, each in a copy of the RTL:

| Planted fault | Caught by |
|---|---|
| matcher: first generation group compared with `id[6]` instead of `id[5]` | matcher testbench, 12 mismatches in Icarus and Verilator |
| refit: the same fault in `chamber_refit_kill32` | refit testbench in Verilator, 34 mismatches |
| matcher: 2-way LUT `INIT` `CA53` instead of `CA35` | proofs of `matcher_select16` and `matcher_kill32` |
| range test without `q = -256` | range proof |
| range test comparing one group with bit 11 instead of the sign | range proof |

The `INIT` fault changes only the half of the LUT where the fourth input is
low, which `matcher_select32` never uses, so its proof passes, as it
should. The refit fault ran in Verilator alone, with the testbench's own
build and vectors, which pass on the unplanted RTL.

## Tried and dropped

- The zero tests of the matcher's compare units kept in groups of three
  and four bits: 18 LUT4 against 20 for a compare unit alone, but 3 cells
  more in the matcher (2,208 against 2,205), because the mapper merges
  the plain tests with the candidate reductions.
- The range test as one expression of the sign compare without kept
  LUTs: 6 cells more than before (54 against 48 for the four lanes).

## Not made, because they would change a unit's function

- **The refit's kill lookups from the matcher's alive flags.** The matcher
  already follows every hold slot's kills, so the refit could read one
  alive flag per SL at its output instead of testing every item in every
  stage, about 400 LUT4 per refit (1,600 in the image). The flags follow
  the segment now held in a slot, and the ghost filter may give the slot to
  a new segment while the pair is in the refit: a segment may wait 16 BX in
  the window and 22 BX in the queues, and 32 segments can enter a ghost
  filter in 16 BX. A kill of the new segment would then cancel the pair,
  and a kill of the old one would not, so the outputs would differ.
- **The table's OR without a third block.** A C table column needs 2,304
  words, so three 1K x 18 blocks and a LUT per bit to join them. 4K x 4
  blocks need no OR but 15 more EBRs per copy, 230 of the device's 208.

## Not tried

- The `ALU54B` blocks beside the multipliers for the refit's adder trees
  (394 cells per refit). nextpnr 0.11 gives the `ALU54B` no timing
  (`TMG_IGNORE` for every port), so its paths would go untimed.
- Ring buffers in distributed RAM for the queue stamps, which the
  deadline tests read at the head and the entry behind it: the two pushes
  of one cycle can enter one queue, so each side needs its own ring, and
  the estimate was about 25 cells per matcher.

## Not run

- Place and route of the phi image with these cuts, and with it any image
  timing.
- Out-of-context seeds other than 1 and 2, and an out-of-context run of
  `chamber_pair_phi`.
- The out-of-context run of the last commit, which only renames the slot
  bits of the matcher's slot claim (Yosys cells 2,205 to 2,202).
- `make test` as a whole. The matcher and refit testbench, the refit
  checks, the multiplier check and the lint of both images were run on the
  last commit.
