#!/usr/bin/env python3
"""Vectors for the SL front pair testbench."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from common import Run, Vectors  # noqa: E402

import numpy as np  # noqa: E402

from dttp import formats, sender  # noqa: E402
from dttp import generators as gen  # noqa: E402
from dttp.core import CORE_ENTRY_BX  # noqa: E402
from dttp.sl_front import SlFront  # noqa: E402

COMMAND = "python3 model/vectors/sl_front.py"
SEED = 5150

COUNTERS = ["hits_in", "groups_formed", "groups_sent", "groups_dropped", "groups_empty",
            "fits_requested", "fits_dropped", "fits_done", "fits_rejected", "segments_out"]
INPUTS = [("rst", 1), ("phase", 1), ("core_bx", 12), ("hit_valid", 2), ("hit", 48),
          ("hit_tag", 12)]
OUTPUTS = ([("segment_valid", 2), ("segment0", 96), ("segment1", 96)]
           + [("count_" + name, 64) for name in COUNTERS])
COUNTER_PORTS = tuple("count_" + name for name in COUNTERS)
SETTLE = 60             # idle cycles after which every hit's segments have left


class Pair:
    """The two SL fronts of one pair, SL 0 on bit 0."""

    def __init__(self, bx_at_release):
        self.fronts = [SlFront(bx_at_release=bx_at_release) for _ in range(2)]


def step(model, cycle, inputs):
    out = dict(segment_valid=0)
    for s, front in enumerate(model.fronts):
        hit = None
        if inputs.get("hit_valid", 0) >> s & 1 and inputs["phase"] == 0:
            hit = inputs["hit"] >> (24 * s) & 0xFFFFFF
        segment = front.clock(cycle, hit=hit)["segment"]
        out[f"segment{s}"] = segment
        if segment is not None:
            out["segment_valid"] |= 1 << s
    for name in COUNTERS:
        out["count_" + name] = sum(front.counters()[name] << (32 * s)
                                   for s, front in enumerate(model.fronts))
    return out


def hit_inputs(run, pair_words, valid_empty=False, junk=None):
    """Inputs of a phase-0 cycle carrying one hit word per SL.

    With junk (a generator), an SL without a valid hit gets a random word,
    which the front must ignore.
    """
    valid = 0
    hits = 0
    for s, word in enumerate(pair_words):
        if not formats.is_empty(word) or valid_empty:
            valid |= 1 << s
        elif junk is not None:
            word = int(junk.integers(1 << 24))
        hits |= word << (24 * s)
    tag = (run.bx - CORE_ENTRY_BX) & 63
    return dict(hit_valid=valid, hit=hits, hit_tag=tag | tag << 6)


def play(run, words, streams, rng, reset_at=None, valid_empty=False):
    """Send rows of hit words, one row per BX at phase 0, then let the segments out."""
    run.to_phase0()
    for n, row in enumerate(words):
        pair_words = [row[s] for s in streams]
        if reset_at is not None and n == reset_at:
            run.reset(int(rng.integers(3, 10)), junk=lambda r: dict(
                hit_valid=3, hit=int(rng.integers(1 << 48)), hit_tag=int(rng.integers(1 << 12))))
            # a hit in the first cycle after the release
            if all(formats.is_empty(w) for w in pair_words):
                pair_words = [formats.pack_hit(1, 20, 5, 3), formats.EMPTY_HIT]
        run.clock(hit_inputs(run, pair_words, valid_empty, junk=rng))
        # the hit bus carries junk at phase 1 with hit_valid low
        run.clock(dict(hit=int(rng.integers(1 << 48)), hit_tag=int(rng.integers(1 << 12))))
    run.idle(SETTLE, extra_last=COUNTER_PORTS)


def directed_rows():
    """Hit rows for the grouping limits: the time window at 512 counts, the
    half-cell neighbour rule, the store depth of 24 BX, the 15-bit time wrap,
    edge cells and a burst that overloads the path finders."""
    rows = []

    def gap(count=30):
        rows.extend([[formats.EMPTY_HIT, formats.EMPTY_HIT]] * count)

    def group(hits_sl0, hits_sl1=()):
        """Hits as (layer, cell, time), one per BX and SL, in order."""
        for n in range(max(len(hits_sl0), len(hits_sl1))):
            row = [formats.EMPTY_HIT, formats.EMPTY_HIT]
            for s, hits in enumerate((hits_sl0, hits_sl1)):
                if n < len(hits):
                    layer, cell, time = hits[n]
                    time &= 0x7FFF
                    row[s] = formats.pack_hit(layer, cell, time >> 5, time & 31)
            rows.append(row)
        gap()

    for base in (4000, 32767 - 300):
        for d in (510, 511, 512, 513, -511, -512, -513):
            group([(0, 20, base), (2, 20, base + d // 2), (1, 20, base + d), (3, 20, base + d // 3)],
                  [(3, 40, base), (1, 40, base + 100), (2, 40, base - d), (0, 40, base - d // 2)])
    for cell in (19, 20, 21, 22):
        group([(0, 20, 6000), (1, cell, 6100), (3, cell, 6300), (2, 20, 6200)],
              [(1, 60, 6000), (3, cell + 40, 6100), (0, 60, 6300), (2, cell + 40, 6200)])
    for age in (22, 23, 24, 25):
        hits = [(0, 30, 9000)] + [None] * (age - 1) + [(1, 30, 9100), (2, 30, 9150)]
        rows_before = len(rows)
        group([h for h in hits if h is not None])
        # spread the first hit ``age`` BX ahead of the others
        first = rows[rows_before]
        del rows[rows_before]
        rows[rows_before:rows_before] = [first] + [[formats.EMPTY_HIT] * 2] * (age - 1)
    group([(0, 0, 1000), (1, 0, 1300), (2, 0, 1050), (3, 0, 1290)],
          [(0, 126, 1000), (1, 126, 1300), (2, 126, 1050), (3, 125, 1290)])
    burst = []
    for n in range(24):
        burst.append((n % 4, 50 + (n // 8), 2000 + 37 * n % 400))
    group(burst, [(layer, 70, 3000 + 13 * layer) for layer in (0, 1, 2, 3) * 6])
    return rows


def sent_words(event):
    words, _ = sender.send_hits(event.hits, event.bx_count)
    return words


def build(seed=SEED):
    rng = np.random.default_rng(seed)
    vectors = Vectors(INPUTS, OUTPUTS)
    run = Run(vectors, Pair, step, bx_at_row0=0xFE9, compare=("segment_valid", "segment0", "segment1"))
    image = "phi"

    run.reset(6)
    run.clock(hit_inputs(run, [formats.pack_hit(2, 40, 1, 30), formats.pack_hit(0, 3, 1, 0)]))
    run.idle(SETTLE, extra_last=COUNTER_PORTS)

    # grouping limits
    play(run, directed_rows(), (0, 1), rng)

    # single muons, clean
    tracks = [gen.random_track(image, 0, 16 + 12 * n, rng) for n in range(16)]
    event = gen.generate(image, 240, int(rng.integers(1 << 31)), muons=tracks)
    play(run, sent_words(event), (0, 1), rng)

    # twins, overlapping pairs and muons 64 BX apart
    tracks = [gen.twin_track(image, 1, 16 + 10 * n, rng) for n in range(12)]
    play(run, sent_words(gen.generate(image, 160, 21, muons=tracks)), (2, 3), rng)
    tracks = []
    for n in range(8):
        tracks += gen.overlap_pair(image, 2, 16 + 16 * n, rng)
    play(run, sent_words(gen.generate(image, 160, 22, muons=tracks)), (4, 5), rng)
    first = gen.random_track(image, 3, 16, rng, angle_spread=45)
    tracks = [first, gen.repeat_track(first, 64), gen.repeat_track(first, 128)]
    play(run, sent_words(gen.generate(image, 200, 23, muons=tracks)), (6, 7), rng)

    # empty words with hit_valid set, then full rate with pileup and noise
    tracks = [gen.random_track(image, 0, 16 + 12 * n, rng, angle_spread=55) for n in range(6)]
    play(run, sent_words(gen.generate(image, 100, 24, muons=tracks)), (0, 1), rng,
         valid_empty=True)
    noise = gen.noise_rate_for(image, 0.9)
    event = gen.generate(image, 1200, 25, muon_rate=0.06, pileup_rate=0.02, noise_rate=noise,
                         efficiency=0.95, first_bx=4, last_bx=1180)
    play(run, sent_words(event), (0, 1), rng, reset_at=517)
    event = gen.generate(image, 800, 26, muon_rate=0.1, noise_rate=gen.noise_rate_for(image, 1.5),
                         first_bx=4, last_bx=780)
    play(run, sent_words(event), (2, 3), rng, reset_at=401)
    return vectors, run


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for stimulus.hex, expected.hex and size.hex")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args(argv)
    vectors, run = build(args.seed)
    vectors.write(args.out, f"{COMMAND} OUT --seed {args.seed}", "SL front pair unit vectors")
    rows = vectors.stimulus
    hits = sum(bin(row[4]).count("1") for row in rows if row[0] != 0xFFFFFFFF and row[2] == 0)
    segments = sum(bin(row[1]).count("1") for row in vectors.expected)
    print(f"{len(rows)} cycles, {hits} hit slots, {segments} segments; "
          f"comparisons: {vectors.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
