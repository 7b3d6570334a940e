#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/<case>/."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dttp import formats, sender  # noqa: E402
from dttp import generators as gen  # noqa: E402
from dttp.core import LINK_GROUPS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
COMMAND = "python3 model/write_cases.py --all"

LEAD_IN = 16        # empty frames before the first hit
LEAD_OUT = 64       # crossings stop this many BX before the end
PRE_ROLL = 8        # empty frames ahead of row 0 on the wire, for the pair delays
REALIGN_MIN_BX = 32


@dataclass
class Case:
    name: str
    image: str
    rows: int
    seed: int
    summary: str
    tracks: object = None           # rng -> list of Track
    muon_rate: float = 0.0
    pileup_rate: float = 0.0
    noise_rate: float = 0.0
    noise_per_sl: float = 0.0
    efficiency: float = 1.0
    faults: list = field(default_factory=list)


# TRACK BUILDERS

def spaced_muons(image, spacing=24):
    def build(rng, rows):
        chambers = len(gen.chambers(image))
        tracks = []
        for n, bx in enumerate(range(LEAD_IN, rows - LEAD_OUT, spacing)):
            tracks.append(gen.random_track(image, n % chambers, bx, rng))
        return tracks
    return build


def matcher_spread(rng, rows):
    tracks = []
    for n, spread in enumerate(range(-8, 9)):
        chamber = n % 4
        bx = LEAD_IN + 12 * n
        tracks.append(gen.spread_track(chamber, bx, spread, rng))
    return tracks


def muons_64_apart(image):
    def build(rng, rows):
        tracks = []
        for chamber in range(len(gen.chambers(image))):
            first = gen.random_track(image, chamber, LEAD_IN + 3 * chamber, rng)
            tracks += [first, gen.repeat_track(first, 64), gen.repeat_track(first, 128)]
        return tracks
    return build


def twins(image):
    def build(rng, rows):
        chambers = len(gen.chambers(image))
        return [gen.twin_track(image, n % chambers, LEAD_IN + 10 * n, rng) for n in range(22)]
    return build


def overlaps(image):
    def build(rng, rows):
        chambers = len(gen.chambers(image))
        tracks = []
        for n in range(11):
            tracks += gen.overlap_pair(image, n % chambers, LEAD_IN + 20 * n, rng)
        return tracks
    return build


# CASE LIST

def case_list():
    cases = []
    for image in ("phi", "theta"):
        cases += [
            Case(f"{image}_clean", image, 320, 101, "single muons, 24 BX apart, no noise",
                 tracks=spaced_muons(image)),
            Case(f"{image}_noise", image, 320, 102, "single muons with 20 kHz of noise per cell",
                 tracks=spaced_muons(image), noise_rate=20e3),
            Case(f"{image}_pileup", image, 320, 103,
                 "single muons with pileup of 0.02 muons per chamber per BX and 95% hit efficiency",
                 tracks=spaced_muons(image), pileup_rate=0.02, efficiency=0.95),
            Case(f"{image}_muons_64bx", image, 320, 105,
                 "the same muon repeated 64 and 128 BX later in every chamber",
                 tracks=muons_64_apart(image)),
            Case(f"{image}_twins", image, 320, 106,
                 "near-vertical muons passing close to the wires of layers 0 and 2",
                 tracks=twins(image)),
            Case(f"{image}_overlap", image, 320, 107,
                 "pairs of muons of one crossing about one cell apart",
                 tracks=overlaps(image)),
        ]
    cases += [
        Case("phi_matcher_spread", "phi", 320, 104,
             "muons whose SL3 segment finishes -8 to 8 BX after the SL1 segment",
             tracks=matcher_spread),
        Case("phi_link_gap", "phi", 320, 108, "idle lines on group 1 for 6 BX and group 3 for 3 BX",
             tracks=spaced_muons("phi", 12), faults=[("gap", 1, 100, 6), ("gap", 3, 180, 3)]),
        Case("phi_crc_errors", "phi", 320, 109, "single payload bits flipped in frames carrying hits",
             tracks=spaced_muons("phi", 12), faults=[("crc", 12)]),
        Case("phi_misaligned_pair", "phi", 320, 110,
             "pair 3 of group 2 slips by one bit at BX 150 and the group realigns",
             tracks=spaced_muons("phi", 12), faults=[("slip", 2, 3, 150, 1)]),
        Case("phi_deskew", "phi", 320, 111, "fixed delays of 0 to 23 bits on the pairs",
             tracks=spaced_muons("phi", 12),
             faults=[("deskew", 0, [0, 1, 2, 3, 4]), ("deskew", 1, [5, 0, 11, 12, 3]),
                     ("deskew", 2, [13, 0, 0, 7, 23]), ("deskew", 3, [6, 6, 6, 6, 6])]),
    ]
    return cases


# STIMULUS

def build_hits(case, rng):
    fixed = case.tracks(rng, case.rows) if case.tracks else []
    return gen.generate(case.image, case.rows, int(rng.integers(1 << 31)), muons=fixed,
                        muon_rate=case.muon_rate, pileup_rate=case.pileup_rate,
                        noise_rate=case.noise_rate, noise_per_sl=case.noise_per_sl,
                        efficiency=case.efficiency, first_bx=LEAD_IN, last_bx=case.rows - LEAD_OUT)


def empty_frames(count, first_bx):
    return [formats.link_frame(formats.EMPTY_HIT, formats.EMPTY_HIT, (first_bx + n) & 7)
            for n in range(count)]


def wire_streams(case, group_frames, rng):
    """Apply the faults and return, per group and pair, the serial line with
    the pre-roll, and the delay the aligned receiver reads it at."""
    rows = case.rows
    frames = [[list(f) for f in group] for group in group_frames]
    delays = [[0] * formats.LINK_PAIRS for _ in range(LINK_GROUPS)]
    slips = []

    for fault in case.faults:
        kind = fault[0]
        if kind == "gap":
            _, group, first, length = fault
            for bx in range(first, first + length):
                frames[group][bx] = [0] * formats.LINK_PAIRS
        elif kind == "crc":
            carrying = [(g, bx) for g in range(LINK_GROUPS) for bx in range(rows)
                        if frames[g][bx] != empty_frames(1, bx)[0]]
            picks = rng.choice(len(carrying), size=fault[1], replace=False)
            for index in sorted(picks):
                group, bx = carrying[index]
                pair = int(rng.integers(formats.LINK_PAIRS))
                bit = int(rng.integers(1, formats.BITS_PER_PAIR))
                frames[group][bx][pair] ^= 1 << bit
        elif kind == "deskew":
            _, group, values = fault
            delays[group] = list(values)
        elif kind == "slip":
            slips.append(fault[1:])

    lines = []
    for g in range(LINK_GROUPS):
        full = empty_frames(PRE_ROLL, -PRE_ROLL) + frames[g] + empty_frames(PRE_ROLL, rows)
        pairs = []
        for p in range(formats.LINK_PAIRS):
            bits = sender.delay_bits(sender.serialize([f[p] for f in full]), delays[g][p])
            for group, pair, bx, extra in slips:
                if (group, pair) == (g, p):
                    at = (PRE_ROLL + bx) * formats.BITS_PER_PAIR + delays[g][p]
                    bits = (bits[:at] + [bits[at]] * extra + bits[at:])[:len(bits)]
            pairs.append(bits)
        lines.append(pairs)
    return lines, delays


def stimulus(case):
    rng = np.random.default_rng(case.seed)
    event = build_hits(case, rng)
    words, link_sender = sender.send_hits(event.hits, case.rows)
    group_frames = sender.frames(words)
    lines, delays = wire_streams(case, group_frames, rng)

    start = PRE_ROLL * formats.BITS_PER_PAIR
    sent = [[sender.deserialize(lines[g][p], start)[:case.rows] for p in range(formats.LINK_PAIRS)]
            for g in range(LINK_GROUPS)]
    seen = [[sender.deserialize(lines[g][p], start + delays[g][p])[:case.rows]
             for p in range(formats.LINK_PAIRS)] for g in range(LINK_GROUPS)]
    sent = [[[sent[g][p][n] for p in range(formats.LINK_PAIRS)] for n in range(case.rows)]
            for g in range(LINK_GROUPS)]
    seen = [[[seen[g][p][n] for p in range(formats.LINK_PAIRS)] for n in range(case.rows)]
            for g in range(LINK_GROUPS)]
    received, deframers = sender.receive_all(seen)
    return event, link_sender, sent, received, deframers


# EXPECTED OUTPUT

def expected(case, received, deframers):
    from dttp import chain
    result = chain.run(case.image, received)
    # A hit arriving in BX a can change output rows from a on, and the
    # receiver takes at least 32 BX to realign, so rows are exact until then.
    compare = [[1] * case.rows for _ in range(LINK_GROUPS)]
    for g, deframer in enumerate(deframers):
        if deframer.restart_bx is not None:
            for n in range(deframer.restart_bx + REALIGN_MIN_BX, case.rows):
                compare[g][n] = 0
    return result, compare


# FILES

def header(case, what, lines):
    out = [f"// generated by {COMMAND}", f"// case {case.name}: {case.summary}", f"// {what}"]
    out += [f"// {line}" for line in lines]
    return out


def write_case(case, directory):
    event, link_sender, sent, received, deframers = stimulus(case)
    result, compare = expected(case, received, deframers)
    directory.mkdir(parents=True, exist_ok=True)

    for g in range(LINK_GROUPS):
        text = header(case, f"link group {g}, {case.rows} rows, one row per BX", [
            "five 12-bit pair words per row, pair 0 first, bit 0 of each word sent first",
            "rows 0 to 7 hold empty frames and may be repeated before row 0 and after the last row"])
        text += [" ".join(f"{w:03x}" for w in row) for row in sent[g]]
        (directory / f"link_g{g}.hex").write_text("\n".join(text) + "\n")

        text = header(case, f"output group {g}, {case.rows} rows, one row per BX at the output pins", [
            "compare flag (1 compare, 0 ignore) and the 40-bit primitive slot"])
        text += [f"{compare[g][n]:x} {result.slots[n][g]:010x}" for n in range(case.rows)]
        (directory / f"slot_g{g}.hex").write_text("\n".join(text) + "\n")

        text = header(case, f"output group {g}, {case.rows} rows, one row per BX at the output pins", [
            "four 12-bit pair words per row, pair 0 first, bit 0 of each word sent first"])
        text += [" ".join(f"{w:03x}" for w in formats.output_frame(result.slots[n][g], n & 7))
                 for n in range(case.rows)]
        (directory / f"out_g{g}.hex").write_text("\n".join(text) + "\n")

    values = [("image, 0 phi and 1 theta", 0 if case.image == "phi" else 1),
              ("rows", case.rows)]
    for g, deframer in enumerate(deframers):
        values += [(f"group {g} CRC errors", deframer.crc_errors),
                   (f"group {g} pattern errors", deframer.pattern_errors),
                   (f"group {g} bad frames", deframer.bad_frames),
                   (f"group {g} alignment restarts", 0 if deframer.aligned else 1)]
    for g in range(LINK_GROUPS):
        values.append((f"group {g} primitives sent", sum(1 for row in result.slots if row[g])))
    text = header(case, "expected values, one per line, each after its comment", [])
    for name, value in values:
        text += [f"// {name}", f"{value:x}"]
    (directory / "expect.hex").write_text("\n".join(text) + "\n")

    return event, link_sender, deframers, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names")
    parser.add_argument("--all", action="store_true", help="write every case")
    parser.add_argument("--list", action="store_true", help="list the cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()

    cases = {c.name: c for c in case_list()}
    if args.list:
        for case in cases.values():
            print(f"{case.name:22s} {case.summary}")
        return 0
    names = list(cases) if args.all else args.cases
    unknown = [n for n in names if n not in cases]
    if unknown or not names:
        parser.error("unknown case: " + " ".join(unknown) if unknown else "no case named")

    for name in names:
        case = cases[name]
        event, link_sender, deframers, result = write_case(case, args.out / name)
        slots = sum(1 for row in result.slots for s in row if s)
        print(f"{name:22s} {len(event.tracks):3d} tracks {len(event.hits):5d} hits "
              f"{sum(link_sender.dropped):3d} dropped {sum(d.bad_frames for d in deframers):3d} bad frames "
              f"{slots:4d} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
