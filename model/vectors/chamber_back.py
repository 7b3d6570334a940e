#!/usr/bin/env python3
"""Vectors for the phi and theta chamber back-end testbenches."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from common import Run, Vectors  # noqa: E402

import numpy as np  # noqa: E402

from dttp import formats, sender  # noqa: E402
from dttp import generators as gen  # noqa: E402
from dttp.chamber_filter import ChamberFilter  # noqa: E402
from dttp.core import CORE_ENTRY_BX, pack_segment  # noqa: E402
from dttp.ghost import GhostFilter  # noqa: E402
from dttp.global_coords import GlobalCoords  # noqa: E402
from dttp.matcher import MatcherRefit  # noqa: E402
from dttp.refit import pack_candidate  # noqa: E402
from dttp.scheduler import LateKillTable, Scheduler  # noqa: E402
from dttp.sl_front import SlFront  # noqa: E402
from dttp.theta_select import ThetaSelect  # noqa: E402

COMMAND = "python3 model/vectors/chamber_back.py"
SEED = 7309
GROUP = {"phi": 1, "theta": 2}
SETTLE = 100            # idle cycles after which every slot has been sent and looked at

KILL_INPUTS = [("late_kill_mask0", 32), ("late_kill_gen0", 64), ("late_kill_mask1", 32),
               ("late_kill_gen1", 64)]
PHI_INPUTS = [("rst", 1), ("phase", 1), ("core_bx", 6), ("cand_valid", 1), ("cand", 81)] \
    + KILL_INPUTS + [("released_valid", 2), ("released_id0", 7), ("released_id1", 7)]
THETA_INPUTS = [("rst", 1), ("phase", 1), ("core_bx", 6), ("seg_valid", 2), ("seg0", 103),
                ("seg1", 103)] + KILL_INPUTS
SLOT_OUTPUTS = [("slot_valid", 1), ("slot", 40), ("slot_bx", 6)]

PHI_COUNTERS = ["filter candidates", "filter entry_late_kills", "filter late_drops",
                "filter entered", "filter killed_on_entry", "filter entries_killed",
                "filter expired"]
THETA_COUNTERS = ["select segments", "select entry_late_kills", "queues pushed", "queues popped",
                  "queues overflow_drops", "queues late_drops"]
SHARED_COUNTERS = ["coords converted", "scheduler received",
                   "scheduler late_drops", "scheduler slot_drops", "scheduler filter_cancels",
                   "scheduler late_cancels", "scheduler sent", "scheduler empty_slots",
                   "scheduler filter_kill_misses", "scheduler late_kill_misses",
                   "table recorded", "table overwrites", "scheduler crowded_losses"]


class Back:
    """The model units of one group's back end, wired as in the whole-image model."""

    def __init__(self, image, group, bx_at_release):
        self.image = image
        self.table = LateKillTable(bx_at_release)
        if image == "phi":
            self.front = ChamberFilter(group, self.table, bx_at_release)
        else:
            self.front = ThetaSelect(group, self.table, bx_at_release=bx_at_release)
        self.coords = GlobalCoords(image, group, bx_at_release)
        self.scheduler = Scheduler(self.table, bx_at_release,
                                   self.front if image == "phi" else None)

    def clock(self, cycle, inputs):
        kills = ((inputs.get("late_kill_mask0", 0), inputs.get("late_kill_gen0", 0)),
                 (inputs.get("late_kill_mask1", 0), inputs.get("late_kill_gen1", 0)))
        if self.image == "phi":
            candidate = inputs["cand"] if inputs.get("cand_valid") else None
            released = tuple(inputs.get(f"released_id{s}", 0)
                             if inputs.get("released_valid", 0) >> s & 1 else None for s in (0, 1))
            item = self.front.clock(cycle, candidate=candidate, kills=kills,
                                    released=released)["item"]
        else:
            segments = tuple(inputs.get(f"seg{s}", 0) if inputs.get("seg_valid", 0) >> s & 1
                             else None for s in (0, 1))
            item = self.front.clock(cycle, segments=segments)["item"]
        primitive = self.coords.clock(cycle, item=item)["item"]
        out = self.scheduler.clock(cycle, item=primitive)
        self.table.update(cycle, kills)
        return out

    def counter_values(self):
        sources = dict(filter=self.front.counters, coords=self.coords.counters,
                       scheduler=self.scheduler.counters, table=self.table.counters)
        if self.image == "theta":
            sources.update(select=self.front.counters, queues=self.front.queues.counters)
        for name in counter_names(self.image):
            unit, counter = name.split()
            yield name, sources[unit][counter] & 0xFFFF


def counter_names(image):
    return (PHI_COUNTERS if image == "phi" else THETA_COUNTERS) + SHARED_COUNTERS


def step(model, cycle, inputs):
    out = model.clock(cycle, inputs)
    values = dict(slot_valid=out["slot_valid"], slot=out["slot"], slot_bx=out["slot_bx"])
    for name, value in model.counter_values():
        # the empty-slot count moves every BX, so it is never still when read
        values[name] = None if name == "scheduler empty_slots" else value
    return values


def kill_inputs(side, ident):
    slot = ident & 31
    return {f"late_kill_mask{side}": 1 << slot, f"late_kill_gen{side}": (ident >> 5) << (2 * slot)}


def merge(*parts):
    out = {}
    for part in parts:
        for key, value in part.items():
            out[key] = out.get(key, 0) | value
    return out


# SYNTHETIC ITEMS

def candidate(rng, stamp, ids, quality=None, chi2=None):
    return pack_candidate(dict(t0=rng.randrange(1 << 15), position=rng.randrange(-60000, 60000),
                               slope=rng.randrange(-1500, 1500),
                               chi2=rng.randrange(40) if chi2 is None else chi2,
                               quality=rng.choice([3, 4, 5]) if quality is None else quality,
                               stamp=stamp & 63, sl1_id=ids[0], sl3_id=ids[1]))


def theta_segment(rng, stamp, ident, mask=None, chi2=None):
    mask = rng.choice([15, 15, 7, 11, 13, 14]) if mask is None else mask
    word = pack_segment(tags=rng.getrandbits(24), mask=mask, lat=rng.randrange(16) & mask,
                        chi2=rng.randrange(60) if chi2 is None else chi2,
                        t0=rng.randrange(1 << 15), position=rng.randrange(-60000, 60000),
                        slope=rng.randrange(-1500, 1500), stamp=stamp & 63)
    return word | (ident & 127) << 96


def item_inputs(image, rng, stamp, ids, side=0, **fields):
    if image == "phi":
        return dict(cand_valid=1, cand=candidate(rng, stamp, ids, **fields))
    return {"seg_valid": 1 << side, f"seg{side}": theta_segment(rng, stamp, ids[side], **fields)}


def play(run, events, length):
    for offset in range(length):
        run.clock(events.get(offset, {}))


def directed(run, image, rng):
    """Exact hold, best of a slot, late kills before and after the handoff,
    filter losers, late arrivals and entries that expire."""
    sides = (0, 1) if image == "theta" else (0,)
    quality = dict(phi=(3, 5), theta=(1, 2))[image]

    def fields(q, chi2):
        if image == "phi":
            return dict(quality=q, chi2=chi2)
        return dict(mask=15 if q == quality[1] else 7, chi2=chi2)

    # one item per stamp age, from early to beyond the last arrival
    for age in range(11, 33):
        run.to_phase0()
        play(run, {2: item_inputs(image, rng, run.bx + 1 - age, (5 + age, 70 + age),
                                  side=age % len(sides))}, 90)

    # several items for one slot: quality, then chi2, then arrival order
    for order in range(4):
        run.to_phase0()
        stamp = run.bx - 14
        events = {}
        for n in range(6):
            q = quality[(n + order) % 2]
            chi2 = [30, 10, 10, 50, 5, 10][(n + order) % 6]
            side = n % len(sides)
            events[2 * n + (order & 1)] = item_inputs(image, rng, stamp, (n + 8 * order, n + 40),
                                                       side=side, **fields(q, chi2))
        play(run, events, 90)

    # late kill of a segment of a held item, of a sent item, in the table's last cycles
    for kill_offset in (0, 1, 2, 3, 6, 20, 30, 31, 34, 50, 110):
        run.to_phase0()
        stamp = run.bx - 16
        ids = (rng.randrange(128), rng.randrange(128))
        side = rng.randrange(len(sides))
        events = {2: item_inputs(image, rng, stamp, ids, side=side)}
        kill_side = side if image == "theta" else rng.randrange(2)
        events[2 + kill_offset] = merge(events.get(2 + kill_offset, {}),
                                        kill_inputs(kill_side, ids[kill_side]))
        # a kill of the same slot with another generation must not cancel it
        events[1] = kill_inputs(kill_side, ids[kill_side] ^ 0x40)
        play(run, events, 140)

    if image == "phi":
        # filter duels: a better candidate sharing a segment kills the held one
        for gap in (1, 2, 3, 4, 8):
            run.to_phase0()
            stamp = run.bx - 15
            events = {2: dict(cand_valid=1, cand=candidate(rng, stamp, (11, 12), 4, 20)),
                      2 + gap: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (11, 13), 5, 30)),
                      3 + gap: dict(cand_valid=1, cand=candidate(rng, stamp, (14, 12), 3, 1))}
            play(run, events, 100)
        # several losers of one stamp, some beaten in the last cycles before
        # their handoff reading
        run.to_phase0()
        stamp = run.bx - 10
        events = {1: dict(cand_valid=1, cand=candidate(rng, stamp - 1, (40, 41), 5, 1)),
                  2: dict(cand_valid=1, cand=candidate(rng, stamp - 1, (40, 42), 3, 5)),
                  3: dict(cand_valid=1, cand=candidate(rng, stamp - 1, (43, 41), 3, 5)),
                  35: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (50, 53), 5, 5)),
                  36: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (54, 57), 5, 5))}
        for n, ids in enumerate(((50, 51), (52, 53), (54, 55), (56, 57))):
            events[4 + n] = dict(cand_valid=1, cand=candidate(rng, stamp, ids, 3, 5))
        play(run, events, 120)
        # a held item beaten after its handoff reading, read again at its last
        # look
        run.to_phase0()
        stamp = run.bx - 10
        events = {0: dict(cand_valid=1, cand=candidate(rng, stamp, (7, 10), 4, 9)),
                  1: dict(cand_valid=1, cand=candidate(rng, stamp, (7, 8), 3, 5)),
                  2: dict(cand_valid=1, cand=candidate(rng, stamp, (1, 2), 3, 5)),
                  4: dict(cand_valid=1, cand=candidate(rng, stamp, (3, 4), 4, 1)),
                  36: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (1, 4), 5, 5))}
        play(run, events, 120)
        # two losers of one stamp at the handoff, and a loser reprieved or not
        # as the table names its killer
        for late in (None, 15, 16, 17):
            run.to_phase0()
            stamp = run.bx - 23
            events = {0: dict(cand_valid=1, cand=candidate(rng, stamp, (20, 21), 3, 5)),
                      2: dict(cand_valid=1, cand=candidate(rng, stamp, (22, 23), 3, 5)),
                      4: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (24, 21), 4, 5)),
                      6: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (25, 23), 4, 3)),
                      8: dict(cand_valid=1, cand=candidate(rng, stamp + 2, (26, 27), 3, 5)),
                      14: dict(cand_valid=1, cand=candidate(rng, stamp + 3, (28, 27), 4, 5))}
            if late is not None:
                events[late] = kill_inputs(0, 28)
            play(run, events, 120)
        # a loser in the last two input cycles of its slot that a second
        # better candidate on its SL1 segment beats on its way to the
        # scheduler, with the first one's other segment late-killed or not
        for first, late in ((0, None), (0, 3), (1, None), (1, 4)):
            run.to_phase0()
            stamp = run.bx - 27 + first
            events = {first: dict(cand_valid=1, cand=candidate(rng, stamp, (60, 61), 3, 5)),
                      first + 1: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (60, 62), 4, 5)),
                      first + 2: dict(cand_valid=1, cand=candidate(rng, stamp + 1, (60, 63), 5, 5))}
            if late is not None:
                events[late] = kill_inputs(1, 62)
            play(run, events, 120)
        # entries expire 32 BX after their stamp
        run.to_phase0()
        stamp = run.bx - 13
        play(run, {2: dict(cand_valid=1, cand=candidate(rng, stamp, (20, 21), 5, 9)),
                   2 + 2 * 18: dict(cand_valid=1, cand=candidate(rng, stamp + 30, (20, 22), 5, 1)),
                   2 + 2 * 20: dict(cand_valid=1, cand=candidate(rng, stamp + 31, (23, 21), 5, 1))},
             120)
    else:
        # a burst beyond the queue depth
        run.to_phase0()
        events = {}
        for n in range(24):
            events[n] = {"seg_valid": 3,
                         "seg0": theta_segment(rng, run.bx + n // 2 - 12, n, mask=15),
                         "seg1": theta_segment(rng, run.bx + n // 2 - 12, n + 50, mask=7)}
        play(run, events, 120)
    run.idle(SETTLE, extra_last=run.idle_compare)


def duels_back_to_back(run, rng):
    """Phi duels of a candidate with the one entered a cycle ahead of it, which
    is not yet in the history, alone and beside an older sharer."""
    cases = (
        ((), ((90, 91), 4, 10), ((90, 91), 5, 5)),
        ((), ((90, 91), 4, 10), ((90, 91), 3, 5)),
        ((), ((90, 91), 4, 10), ((90, 98), 4, 10)),
        (((90, 92), 5, 5), ((90, 91), 4, 10), ((90, 91), 4, 1)),
        (((90, 92), 3, 5), ((90, 91), 4, 10), ((90, 93), 5, 1)),
        (((90, 92), 5, 5), ((90, 91), 4, 10), ((90, 93), 4, 1)),
        (((94, 91), 4, 3), ((90, 95), 3, 5), ((90, 91), 4, 3)),
        (((90, 91), 4, 5), ((96, 97), 3, 5), ((90, 91), 5, 1)),
    )
    for older, ahead, last in cases:
        for first in (6, 7):
            run.to_phase0()
            stamp = run.bx - 15
            events = {first: dict(cand_valid=1, cand=candidate(rng, stamp, *ahead)),
                      first + 1: dict(cand_valid=1, cand=candidate(rng, stamp, *last))}
            if older:
                events[2] = dict(cand_valid=1, cand=candidate(rng, stamp, *older))
            play(run, events, 100)
    run.idle(SETTLE, extra_last=run.idle_compare)


# SL PIPELINES OF GENERATED MUONS

def pipeline_inputs(image, group, event, rows, bx_at_release, rng):
    """Per-cycle back-end inputs from the model's SL fronts, ghost filters and,
    for phi, the matcher and refit of the group."""
    words, _ = sender.send_hits(event.hits, rows)
    streams = (2 * group, 2 * group + 1)
    fronts = [SlFront(bx_at_release=bx_at_release) for _ in streams]
    ghosts = [GhostFilter(bx_at_release) for _ in streams]
    matcher = MatcherRefit(bx_at_release) if image == "phi" else None
    out = []
    for cycle in range((rows + CORE_ENTRY_BX + 40) * 2):
        bx_index = cycle // 2 - CORE_ENTRY_BX
        inputs = {}
        released = [None, None]
        stores = [None, None]
        for k, s in enumerate(streams):
            hit = None
            if cycle % 2 == 0 and 0 <= bx_index < rows and not formats.is_empty(words[bx_index][s]):
                hit = words[bx_index][s]
                stores[k] = ((bx_at_release + cycle // 2 - CORE_ENTRY_BX) & 63, hit)
            segment = fronts[k].clock(cycle, hit=hit)["segment"]
            result = ghosts[k].clock(cycle, segment_valid=segment is not None,
                                     segment=segment or 0)
            if result["valid"]:
                released[k] = result["segment"]
            inputs[f"late_kill_mask{k}"] = result["late_kill_mask"]
            inputs[f"late_kill_gen{k}"] = result["late_kill_gen"]
        kills = ((inputs["late_kill_mask0"], inputs["late_kill_gen0"]),
                 (inputs["late_kill_mask1"], inputs["late_kill_gen1"]))
        if image == "phi":
            for k in (0, 1):
                if released[k] is not None:
                    inputs["released_valid"] = inputs.get("released_valid", 0) | 1 << k
                    inputs[f"released_id{k}"] = released[k] >> 96 & 0x7F
            refit = matcher.clock(cycle, segments=tuple(released), kills=kills, hits=tuple(stores))
            if refit["valid"]:
                # the filter's handoff reading counts on verdicts in phase 0 cycles only
                assert cycle % 2 == 0, "refit candidate in a phase 1 cycle"
                inputs.update(cand_valid=1, cand=refit["word"])
        else:
            for k in (0, 1):
                if released[k] is not None:
                    inputs["seg_valid"] = inputs.get("seg_valid", 0) | 1 << k
                    inputs[f"seg{k}"] = released[k]
        out.append(inputs)
    return out


def pipeline_section(run, image, event, rows, reset_at=None, rng=None):
    run.to_phase0()
    stream = pipeline_inputs(image, GROUP[image], event, rows, run.bx, rng)
    for n, inputs in enumerate(stream):
        if reset_at is not None and n == reset_at:
            run.reset(rng.randint(3, 9), junk=lambda r: stream[min(n + r.row % 7, len(stream) - 1)])
            # an item in the first cycle after the release
            inputs = merge(inputs, item_inputs(image, rng, run.bx - 15, (3, 4)))
        run.clock(inputs)
    run.idle(SETTLE, extra_last=run.idle_compare)


def pipeline_events(image, rng):
    chamber = GROUP[image] if image == "phi" else 2 * GROUP[image]
    events = []
    tracks = [gen.random_track(image, chamber + (n % 2 if image == "theta" else 0), 16 + 6 * n, rng)
              for n in range(40)]
    events.append(gen.generate(image, 300, 41, muons=tracks))
    tracks = []
    for n in range(10):
        tracks += gen.overlap_pair(image, chamber, 16 + 14 * n, rng)
    tracks += [gen.twin_track(image, chamber, 160 + 8 * n, rng) for n in range(10)]
    events.append(gen.generate(image, 280, 42, muons=tracks))
    events.append(gen.generate(image, 600, 43, muon_rate=0.1, pileup_rate=0.05,
                               noise_rate=gen.noise_rate_for(image, 0.4), efficiency=0.95,
                               first_bx=4, last_bx=580))
    return events


# RANDOM TRAFFIC

def random_traffic(run, image, rng, cycles, rate, reset_at=None):
    recent = [[], []]
    for n in range(cycles):
        if reset_at is not None and n == reset_at:
            run.reset(rng.randint(3, 9), junk=lambda r: item_inputs(image, rng, r.bx - 15, (1, 2)))
        inputs = {}
        sides = (0,) if image == "phi" else (0, 1)
        for side in sides:
            if rng.random() < rate or (reset_at is not None and n == reset_at):
                ids = (rng.randrange(128), rng.randrange(128))
                if recent[0] and rng.random() < 0.5:
                    ids = (rng.choice(recent[0]), ids[1])
                if recent[1] and rng.random() < 0.5:
                    ids = (ids[0], rng.choice(recent[1]))
                stamp = run.bx - rng.randint(11, 30)
                inputs = merge(inputs, item_inputs(image, rng, stamp, ids, side=side))
                for k in (0, 1):
                    recent[k] = (recent[k] + [ids[k]])[-24:]
        for k in (0, 1):
            if recent[k] and rng.random() < 0.04:
                inputs = merge(inputs, kill_inputs(k, rng.choice(recent[k])))
        run.clock(inputs)
    run.idle(SETTLE, extra_last=run.idle_compare)


def build(image, seed=SEED):
    rng = random.Random(seed)
    inputs = PHI_INPUTS if image == "phi" else THETA_INPUTS
    counters = [(name, 16) for name in counter_names(image)]
    vectors = Vectors(inputs, SLOT_OUTPUTS + counters)
    run_counters = tuple(name for name, _ in counters)
    run = Run(vectors, lambda bx: Back(image, GROUP[image], bx), step, bx_at_row0=0x5A3,
              compare=("slot_valid", "slot", "slot_bx"), bx_bits=6)
    run.idle_compare = run_counters

    run.reset(6)
    run.clock(item_inputs(image, rng, run.bx - 20, (1, 2)))
    run.idle(SETTLE, extra_last=run.idle_compare)
    directed(run, image, rng)

    np_rng = np.random.default_rng(seed)
    events = pipeline_events(image, np_rng)
    for event in events[:2]:
        pipeline_section(run, image, event, event.bx_count)
    pipeline_section(run, image, events[2], events[2].bx_count, reset_at=523, rng=rng)

    random_traffic(run, image, rng, 4000, 0.6 if image == "phi" else 0.45, reset_at=2222)
    random_traffic(run, image, rng, 1500, 1.0)
    if image == "phi":
        duels_back_to_back(run, rng)
    return vectors, run


def main(argv=None):
    parser = argparse.ArgumentParser(description="chamber back-end unit vectors")
    parser.add_argument("out", type=Path, help="folder for stimulus.hex, expected.hex and size.hex")
    parser.add_argument("--image", choices=("phi", "theta"), required=True)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args(argv)
    vectors, run = build(args.image, args.seed)
    vectors.write(args.out, f"{COMMAND} OUT --image {args.image} --seed {args.seed}",
                  f"{args.image} chamber back-end unit vectors, group {GROUP[args.image]}")
    slots = sum(1 for row in vectors.expected if row[0] & 2 and row[2])
    print(f"{len(vectors.stimulus)} cycles, {slots} non-empty slots; "
          f"comparisons: {vectors.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
