#!/usr/bin/env python3
"""Vectors for the phi matcher and refit testbenches, which share one stimulus."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from common import Run, Vectors  # noqa: E402

import numpy as np  # noqa: E402

from dttp import formats, sender  # noqa: E402
from dttp import generators as gen  # noqa: E402
from dttp.core import CORE_ENTRY_BX, pack_segment  # noqa: E402
from dttp.ghost import GhostFilter  # noqa: E402
from dttp.matcher import Matcher, MatcherRefit  # noqa: E402
from dttp.sl_front import SlFront  # noqa: E402

COMMAND = "python3 model/vectors/matcher.py"
SEED = 6007

INPUTS = [("rst", 1), ("phase", 1), ("core_bx", 6), ("seg_valid", 2), ("seg", 206),
          ("late_kill_mask0", 32), ("late_kill_gen0", 64), ("late_kill_mask1", 32),
          ("late_kill_gen1", 64), ("hit_valid", 2), ("hit_tag", 12), ("hit", 48)]
COUNTERS = ["count_candidates", "count_pushes", "count_queue_drops", "count_cancelled",
            "count_issued"]
OUTPUTS = [("rec_valid", 1), ("rec", 248), ("count_candidates", 16), ("count_pushes", 48),
           ("count_queue_drops", 16), ("count_cancelled", 16), ("count_issued", 16)]
REFIT_OUTPUTS = [("cand_valid", 1), ("cand", 81), ("counters", 144)]
SETTLE = 80             # idle cycles after which every queue has drained


def pack_record(record):
    """The pair record in the bit layout of the Matcher and refit RTL chapter, section Pair record."""
    word = record["mask"] | record["lat"] << 8
    for k, hit in enumerate(record["hits"]):
        if hit is not None:
            cell, time = hit
            word |= ((cell & 0x7F) << 15 | (time & 0x7FFF)) << (16 + 22 * k)
    word |= (record["t_ref"] & 0x7FFF) << 192
    word |= (record["x_ref"] & 0x7FFFF) << 207
    word |= (record["stamp"] & 0x3F) << 226
    word |= record["ids"][0] << 232 | record["ids"][1] << 239
    word |= record["category"] << 246
    return word


def model_inputs(inputs):
    inputs = dict(blank(), **inputs)
    segments = tuple(inputs["seg"] >> (103 * s) & ((1 << 103) - 1)
                     if inputs["seg_valid"] >> s & 1 else None for s in (0, 1))
    kills = ((inputs["late_kill_mask0"], inputs["late_kill_gen0"]),
             (inputs["late_kill_mask1"], inputs["late_kill_gen1"]))
    hits = tuple((inputs["hit_tag"] >> (6 * s) & 63, inputs["hit"] >> (24 * s) & 0xFFFFFF)
                 if inputs["hit_valid"] >> s & 1 else None for s in (0, 1))
    return segments, kills, hits


def refit_step(model, cycle, inputs):
    out = model.clock(cycle, *model_inputs(inputs))
    counters = model.counters
    values = ([counters["candidates"]] + counters["pushes"]
              + [counters[name] for name in ("queue_drops", "cancelled", "issued", "refits",
                                             "refit_drops")])
    return dict(cand_valid=int(out["valid"]), cand=out["word"] if out["valid"] else None,
                counters=sum((value & 0xFFFF) << (16 * n) for n, value in enumerate(values)))


def step(model, cycle, inputs):
    record = model.clock(cycle, *model_inputs(inputs))["record"]
    counters = model.counters
    pushes = sum((value & 0xFFFF) << (16 * q) for q, value in enumerate(counters["pushes"]))
    return dict(rec_valid=int(record is not None),
                rec=None if record is None else pack_record(record),
                count_candidates=counters["candidates"] & 0xFFFF, count_pushes=pushes,
                count_queue_drops=counters["queue_drops"] & 0xFFFF,
                count_cancelled=counters["cancelled"] & 0xFFFF,
                count_issued=counters["issued"] & 0xFFFF)


def blank():
    return dict(seg_valid=0, seg=0, late_kill_mask0=0, late_kill_gen0=0, late_kill_mask1=0,
                late_kill_gen1=0, hit_valid=0, hit_tag=0, hit=0)


# SYNTHETIC SEGMENTS

class Source:
    """Segments of both SLs with ghost-filter ids, and the hits they name."""

    def __init__(self, rng):
        self.rng = rng
        self.last = [(-100, rng.randrange(128)), (-100, rng.randrange(128))]

    def segment(self, side, row, bx, t0, position, slope, mask=15, chi2=9, age=10):
        """A segment entering in ``row``. Ids advance by at most one per cycle,
        as in the ghost filter, so a hold slot is never reused too early."""
        last_row, last_id = self.last[side]
        assert row > last_row
        ident = (last_id + 1 + self.rng.randrange(min(4, row - last_row))) & 127
        self.last[side] = (row, ident)
        stamp = (bx - age) & 63
        tags = sum(((stamp - 3 + layer) & 63) << (6 * layer) for layer in range(4)
                   if mask >> layer & 1)
        word = pack_segment(tags=tags, mask=mask, lat=self.rng.randrange(16) & mask, chi2=chi2,
                            t0=t0 & 0x7FFF, position=position, slope=slope, stamp=stamp)
        return word | ident << 96, ident, tags


def kill_inputs(side, ident):
    slot = ident & 31
    return {f"late_kill_mask{side}": 1 << slot, f"late_kill_gen{side}": (ident >> 5) << (2 * slot)}


def play(run, events, length):
    """``events`` maps an offset to a dict of inputs merged into that cycle."""
    for offset in range(length):
        inputs = blank()
        for key, value in events.get(offset, {}).items():
            inputs[key] = inputs.get(key, 0) | value
        run.clock(inputs)


def put_segment(events, offset, side, word):
    cycle = events.setdefault(offset, {})
    assert not cycle.get("seg_valid", 0) >> side & 1
    cycle["seg_valid"] = cycle.get("seg_valid", 0) | 1 << side
    cycle["seg"] = cycle.get("seg", 0) | word << (103 * side)


def put_hits(events, run, offset, side, tags_word, mask, rng):
    """Hit words for the segment's tags, entered a few BX before it (phase 0 only)."""
    for layer in range(4):
        if not mask >> layer & 1:
            continue
        tag = tags_word >> (6 * layer) & 63
        at = offset - 2 * rng.randint(4, 10) - layer * 2
        at -= (run.row + at) % 2
        if at < 0:
            continue
        cycle = events.setdefault(at, {})
        if cycle.get("hit_valid", 0) >> side & 1:
            continue
        word = formats.pack_hit(layer, rng.randrange(100), rng.randrange(1024), rng.randrange(32))
        cycle["hit_valid"] = cycle.get("hit_valid", 0) | 1 << side
        cycle["hit_tag"] = cycle.get("hit_tag", 0) | tag << (6 * side)
        cycle["hit"] = cycle.get("hit", 0) | word << (24 * side)


def directed_spread(run, source, rng):
    """SL3 segments 0 to 17 BX after and before their SL1 partner."""
    for spread in range(0, 18):
        for first in (0, 1):
            run.to_phase0()
            events = {}
            bx = run.bx
            t0 = (bx * 32 + rng.randrange(32)) & 0x7FFF
            position, slope = rng.randrange(-20000, 20000), rng.randrange(-900, 900)
            word, _, tags = source.segment(first, run.row + 24, bx + 12, t0, position, slope,
                                           age=8)
            put_segment(events, 24, first, word)
            put_hits(events, run, 24, first, tags, 15, rng)
            # the partner's mid must match, so it carries the other SL's offset
            offset = (45 * slope) >> 4
            other_position = position + 2 * offset if first == 0 else position - 2 * offset
            at = 24 + 2 * spread + rng.randrange(2)
            word, _, tags = source.segment(1 - first, run.row + at, bx + 12 + spread,
                                           t0 + rng.randrange(-8, 8), other_position,
                                           slope + rng.randrange(-4, 4),
                                           mask=rng.choice([15, 7, 14]), age=8)
            put_segment(events, at, 1 - first, word)
            put_hits(events, run, at, 1 - first, tags, 15, rng)
            play(run, events, 24 + 2 * spread + 40)
    run.idle(SETTLE, extra_last=run.idle_compare)


def directed_windows(run, source, rng):
    """Compatibility limits: t0 32/33, slope 64/65, mid 256/257."""
    for dt, ds, dm in ((32, 0, 0), (33, 0, 0), (-32, 0, 0), (-33, 0, 0), (0, 64, 0), (0, 65, 0),
                       (0, -64, 0), (0, -65, 0), (0, 0, 256), (0, 0, 257), (0, 0, -256),
                       (0, 0, -257), (32, 64, 256)):
        run.to_phase0()
        events = {}
        bx = run.bx
        t0 = (bx * 32 + 5) & 0x7FFF
        slope = rng.randrange(-500, 500)
        offset = (45 * slope) >> 4
        word, _, _ = source.segment(0, run.row + 20, bx + 10, t0, 1000 - offset, slope)
        put_segment(events, 20, 0, word)
        slope3 = slope + ds
        word, _, _ = source.segment(1, run.row + 22, bx + 10, t0 + dt,
                                    1000 + dm + ((45 * slope3) >> 4), slope3, mask=7)
        put_segment(events, 22, 1, word)
        play(run, events, 60)
    run.idle(SETTLE, extra_last=run.idle_compare)


def directed_queues(run, source, rng):
    """Bursts of pairs of all categories in a few cycles: queue order, full
    queues and the issue deadline."""
    for burst, age in ((4, 8), (7, 10), (10, 14), (12, 18), (6, 19)):
        run.to_phase0()
        events = {}
        bx = run.bx
        t0 = (bx * 32 + 16) & 0x7FFF
        for n in range(burst):
            mask = rng.choice([15, 7, 11, 13, 14])
            word, _, _ = source.segment(0, run.row + 2 * n, bx + 20, t0 + rng.randrange(-6, 6),
                                        3000, 20, mask=mask, age=age)
            put_segment(events, 2 * n, 0, word)
        for n in range(burst):
            mask = rng.choice([15, 7, 11, 13, 14])
            slope = 20 + rng.randrange(-3, 3)
            word, _, _ = source.segment(1, run.row + 2 * n + 1 + 2 * burst, bx + 20,
                                        t0 + rng.randrange(-6, 6),
                                        3000 + ((45 * 20) >> 4) + ((45 * slope) >> 4), slope,
                                        mask=mask, age=age)
            put_segment(events, 2 * n + 1 + 2 * burst, 1, word)
        play(run, events, 4 * burst + 80)
    run.idle(SETTLE, extra_last=run.idle_compare)


def directed_kills(run, source, rng):
    """Late kills of a segment in lookup, in the hold store, of a queued
    candidate's owner and partner, at issue, and of an older generation."""
    for kill_at, kill_side, victim in ((21, 0, "first"), (22, 0, "first"), (23, 1, "second"),
                                       (24, 0, "first"), (25, 1, "second"), (26, 0, "first"),
                                       (28, 1, "second"), (30, 0, "first"), (34, 1, "second"),
                                       (25, 0, "older")):
        run.to_phase0()
        events = {}
        bx = run.bx
        t0 = (bx * 32 + 3) & 0x7FFF
        first, first_id, _ = source.segment(0, run.row + 20, bx + 10, t0, 500, 0, age=9)
        put_segment(events, 20, 0, first)
        second, second_id, _ = source.segment(1, run.row + 22, bx + 11, t0 + 2, 500, 3, mask=7,
                                              age=9)
        put_segment(events, 22, 1, second)
        # a second partner keeps the queue entry alive after a partner kill
        third, _, _ = source.segment(1, run.row + 23, bx + 11, t0 + 4, 510, 0, mask=13, age=9)
        put_segment(events, 23, 1, third)
        if victim == "first":
            ident, side = first_id, 0
        elif victim == "second":
            ident, side = second_id, 1
        else:
            ident, side = first_id ^ 0x20, 0
        events.setdefault(kill_at, {}).update(kill_inputs(side, ident))
        play(run, events, 70)
    run.idle(SETTLE, extra_last=run.idle_compare)


# SL PIPELINES OF GENERATED MUONS

def pipeline_section(run, event, rows, reset_at=None, rng=None):
    words, _ = sender.send_hits(event.hits, rows)
    run.to_phase0()
    fronts = ghosts = None
    start = None
    total = (rows + CORE_ENTRY_BX + 40) * 2
    n = 0
    while n < total:
        if start is None or (reset_at is not None and n == reset_at):
            if start is not None:
                run.reset(rng.randint(3, 9), junk=lambda r: dict(
                    seg_valid=3, seg=rng.getrandbits(206), hit_valid=3,
                    hit_tag=rng.getrandbits(12), hit=rng.getrandbits(48),
                    late_kill_mask0=rng.getrandbits(32), late_kill_gen0=rng.getrandbits(64)))
                n = run.row - start
            fronts = [SlFront(bx_at_release=run.bx) for _ in range(2)]
            ghosts = [GhostFilter(run.bx) for _ in range(2)]
            base = run.row
            start = start if start is not None else run.row
        cycle = run.row - base
        bx_index = (run.row - start) // 2 - CORE_ENTRY_BX
        inputs = blank()
        for s in (0, 1):
            hit = None
            if run.phase == 0 and 0 <= bx_index < rows and not formats.is_empty(words[bx_index][s]):
                hit = words[bx_index][s]
                inputs["hit_valid"] |= 1 << s
                inputs["hit_tag"] |= ((run.bx - CORE_ENTRY_BX) & 63) << (6 * s)
                inputs["hit"] |= hit << (24 * s)
            segment = fronts[s].clock(cycle, hit=hit)["segment"]
            out = ghosts[s].clock(cycle, segment_valid=segment is not None, segment=segment or 0)
            if out["valid"]:
                inputs["seg_valid"] |= 1 << s
                inputs["seg"] |= out["segment"] << (103 * s)
            inputs[f"late_kill_mask{s}"] = out["late_kill_mask"]
            inputs[f"late_kill_gen{s}"] = out["late_kill_gen"]
        run.clock(inputs)
        n = run.row - start
    run.idle(SETTLE, extra_last=run.idle_compare)


# RANDOM TRAFFIC

def random_traffic(run, source, rng, cycles, rate, reset_at=None):
    recent = [[], []]
    for n in range(cycles):
        if reset_at is not None and n == reset_at:
            run.reset(rng.randint(3, 9), junk=lambda r: dict(seg_valid=3,
                                                             seg=rng.getrandbits(206)))
        inputs = blank()
        muon_t0 = ((run.bx - 12) * 32 + rng.randrange(64)) & 0x7FFF
        for s in (0, 1):
            if rng.random() < rate or (reset_at is not None and n == reset_at):
                slope = rng.randrange(-40, 40)
                position = 7000 + rng.randrange(-150, 150) + (1 if s else -1) * ((45 * slope) >> 4)
                word, ident, tags = source.segment(s, run.row, run.bx,
                                                   muon_t0 + rng.randrange(-40, 40),
                                                   position, slope,
                                                   mask=rng.choice([15, 15, 7, 11, 13, 14]),
                                                   age=rng.randint(11, 19))
                inputs["seg_valid"] |= 1 << s
                inputs["seg"] |= word << (103 * s)
                recent[s] = (recent[s] + [ident])[-40:]
            if run.phase == 0 and rng.random() < 0.9:
                word = formats.pack_hit(rng.randrange(4), rng.randrange(100), rng.randrange(1024),
                                        rng.randrange(32))
                inputs["hit_valid"] |= 1 << s
                inputs["hit_tag"] |= ((run.bx - CORE_ENTRY_BX) & 63) << (6 * s)
                inputs["hit"] |= word << (24 * s)
            if recent[s] and rng.random() < 0.05:
                for key, value in kill_inputs(s, rng.choice(recent[s])).items():
                    inputs[key] |= value
        run.clock(inputs)


# COLLISION TRAFFIC

COLLISION_SETS = ((2, 0), (2, 4), (6, 12))     # tag spread in BX, ids per SL (0 for ids in order)
COLLISION_CYCLES = 6000


def collision_traffic(run, rng, cycles, spread, pool):
    """Segment and hit tags within ``spread`` BX of the BX three back, so that
    hit-store reads meet the clear and the hit write of their own tag in the
    same cycle. With a ``pool``, each SL draws its ids from ``pool`` values and
    never repeats the slot of its previous cycle, so hold slots are reused
    soon after their write."""
    last = [rng.randrange(128), rng.randrange(128)]
    ids = [rng.sample(range(128), pool) for _ in (0, 1)] if pool else None
    previous = [None, None]
    recent = [[], []]
    for n in range(cycles):
        if n and n % 2000 == 0:
            run.reset(rng.randint(3, 9), junk=lambda r: dict(
                seg_valid=3, seg=rng.getrandbits(206), hit_valid=3,
                hit_tag=rng.getrandbits(12), hit=rng.getrandbits(48)))
        inputs = blank()
        t0 = ((run.bx - CORE_ENTRY_BX) * 32 + rng.randrange(64)) & 0x7FFF
        for s in (0, 1):
            slot_before, previous[s] = previous[s], None
            if rng.random() < 0.5:
                if ids:
                    ident = rng.choice([i for i in ids[s] if i % 32 != slot_before])
                else:
                    last[s] = (last[s] + 1 + (rng.random() < 0.3)) & 127
                    ident = last[s]
                previous[s] = ident % 32
                slope = rng.randrange(-40, 40)
                position = 7000 + rng.randrange(-150, 150) + (1 if s else -1) * ((45 * slope) >> 4)
                mask = rng.choice([15, 15, 7, 11, 13, 14])
                tags = sum(((run.bx - CORE_ENTRY_BX + rng.randint(-spread, spread)) & 63)
                           << (6 * layer) for layer in range(4) if mask >> layer & 1)
                stamp = (run.bx - rng.randint(0, 3)) & 63
                word = pack_segment(tags=tags, mask=mask, lat=rng.randrange(16) & mask, chi2=9,
                                    t0=(t0 + rng.randrange(-40, 40)) & 0x7FFF,
                                    position=position, slope=slope, stamp=stamp)
                inputs["seg_valid"] |= 1 << s
                inputs["seg"] |= (word | ident << 96) << (103 * s)
                recent[s] = (recent[s] + [ident])[-40:]
            if run.phase == 0 and rng.random() < 0.9:
                word = formats.pack_hit(rng.randrange(4), rng.choice([rng.randrange(100), 127]),
                                        rng.randrange(1024), rng.randrange(32))
                inputs["hit_valid"] |= 1 << s
                inputs["hit_tag"] |= ((run.bx - CORE_ENTRY_BX + rng.randint(-spread, spread))
                                      & 63) << (6 * s)
                inputs["hit"] |= word << (24 * s)
            if recent[s] and rng.random() < 0.03:
                for key, value in kill_inputs(s, rng.choice(recent[s])).items():
                    inputs[key] |= value
        run.clock(inputs)
        if n % 500 == 499:
            run.idle(SETTLE, extra_last=run.idle_compare)
    run.idle(SETTLE, extra_last=run.idle_compare)


def build_collisions(number, seed=SEED):
    spread, pool = COLLISION_SETS[number]
    rng = random.Random(seed * len(COLLISION_SETS) + number)
    vectors = Vectors(INPUTS, OUTPUTS)
    run = Run(vectors, Matcher, step, bx_at_row0=rng.randrange(4096),
              compare=("rec_valid", "rec"), bx_bits=6)
    run.idle_compare = COUNTERS
    run.reset(6)
    collision_traffic(run, rng, COLLISION_CYCLES, spread, pool)
    return vectors, run


def build(seed=SEED, unit="matcher"):
    rng = random.Random(seed)
    if unit == "matcher":
        vectors = Vectors(INPUTS, OUTPUTS)
        run = Run(vectors, Matcher, step, bx_at_row0=0x7D2, compare=("rec_valid", "rec"),
                  bx_bits=6)
        counters = COUNTERS
    else:
        vectors = Vectors(INPUTS, REFIT_OUTPUTS)
        run = Run(vectors, MatcherRefit, refit_step, bx_at_row0=0x7D2,
                  compare=("cand_valid", "cand"), bx_bits=6)
        counters = ("counters",)
    run.idle_compare = counters
    source = Source(rng)

    run.reset(6)
    word, _, _ = source.segment(1, run.row, run.bx, (run.bx * 32) & 0x7FFF, 0, 0, age=12)
    first = blank()
    first.update(seg_valid=2, seg=word << 103, hit_valid=1, hit_tag=(run.bx - 3) & 63,
                 hit=formats.pack_hit(3, 5, 6, 7))
    run.clock(first)
    run.idle(SETTLE, extra_last=run.idle_compare)

    directed_spread(run, source, rng)
    directed_windows(run, source, rng)
    directed_queues(run, source, rng)
    directed_kills(run, source, rng)

    np_rng = np.random.default_rng(seed)
    tracks = [gen.spread_track(0, 16 + 14 * n, spread, np_rng)
              for n, spread in enumerate(range(-8, 9))]
    event = gen.generate("phi", 280, 31, muons=tracks)
    pipeline_section(run, event, 280)
    tracks = []
    for n in range(8):
        tracks += gen.overlap_pair("phi", 0, 16 + 18 * n, np_rng)
    tracks += [gen.twin_track("phi", 0, 170 + 10 * n, np_rng) for n in range(6)]
    pipeline_section(run, gen.generate("phi", 260, 32, muons=tracks), 260)
    event = gen.generate("phi", 700, 33, muon_rate=0.08, pileup_rate=0.04,
                         noise_rate=gen.noise_rate_for("phi", 0.5), efficiency=0.95,
                         first_bx=4, last_bx=680)
    pipeline_section(run, event, 700, reset_at=611, rng=rng)

    random_traffic(run, source, rng, 3000, 0.45, reset_at=1377)
    run.idle(SETTLE, extra_last=run.idle_compare)
    return vectors, run


def main(argv=None):
    parser = argparse.ArgumentParser(description="phi matcher unit vectors")
    parser.add_argument("out", type=Path, help="folder for stimulus.hex, expected.hex and size.hex")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--unit", choices=("matcher", "refit"), default="matcher",
                        help="expected outputs of the matcher alone or of matcher and refit")
    parser.add_argument("--collisions", type=int, choices=range(len(COLLISION_SETS)),
                        help="write collision set N of the matcher instead")
    args = parser.parse_args(argv)
    if args.collisions is None:
        vectors, run = build(args.seed, args.unit)
        vectors.write(args.out, f"{COMMAND} OUT --seed {args.seed} --unit {args.unit}",
                      f"phi {args.unit} unit vectors")
    elif args.unit != "matcher":
        parser.error("collision sets are written for the matcher only")
    else:
        vectors, run = build_collisions(args.collisions, args.seed)
        spread, pool = COLLISION_SETS[args.collisions]
        vectors.write(args.out, f"{COMMAND} OUT --seed {args.seed} --collisions {args.collisions}",
                      f"phi matcher collision vectors, tag spread {spread} BX, id pool {pool}")
    items = sum(row[1] for row in vectors.expected)
    print(f"{len(vectors.stimulus)} cycles, {items} valid outputs; "
          f"comparisons: {vectors.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
