#!/usr/bin/env python3
"""The model's efficiency, ghost-rate and load figures."""

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dttp import chain, formats, geometry, global_coords, scheduler, sender  # noqa: E402
from dttp import generators as gen  # noqa: E402
from dttp.core import LINK_GROUPS, unpack_segment  # noqa: E402

T0_TOLERANCE = 32           # 1/32 BX, one BX
PHI_TOLERANCE = 16          # 2^-13 rad, about 2 mm at station 1
ROW_WINDOW = geometry.STORE_BX + geometry.QUEUE_LIMIT_BX + 4


# RUNS

def run_event(event, bx_count):
    words, link = sender.send_hits(event.hits, bx_count)
    result = chain.run(event.image, words)
    return result, link


def chamber_of(image, group, slot_chamber):
    return group if image == "phi" else 2 * group + slot_chamber


def true_phi(image, track):
    group, side = (track.chamber, 0) if image == "phi" else divmod(track.chamber, 2)
    radius, centre = global_coords.chamber_constants(image, group, side)
    return math.atan((track.x0 - centre) / radius) * (1 << 13)


def primitives(image, result):
    out = []
    for row, slots in enumerate(result.slots):
        for group, slot in enumerate(slots):
            if slot:
                fields = formats.unpack_primitive(slot)
                fields.update(row=row, group=group,
                              chamber_index=chamber_of(image, group, fields["chamber"]),
                              t0=fields["t0_bx"] * 32 + fields["t0_fine"])
                out.append(fields)
    return out


def matches(image, track, primitive):
    if primitive["chamber_index"] != track.chamber:
        return False
    age = primitive["row"] - formats.LATENCY_BX - track.bx
    if not 0 <= age <= ROW_WINDOW:
        return False
    error = (primitive["t0"] - track.t0) & 0xFFF
    if min(error, 0x1000 - error) > T0_TOLERANCE:
        return False
    return abs(primitive["position"] - true_phi(image, track)) <= PHI_TOLERANCE


def score(image, event, result, signal):
    """Found signal muons, primitives and ghosts.

    A ghost is a primitive that matches no generated muon, or a further
    primitive of a muon that already has one.
    """
    prims = primitives(image, result)
    matched = {}
    ghosts = 0
    for primitive in prims:
        owners = [t.index for t in event.tracks if matches(image, t, primitive)]
        fresh = [index for index in owners if index not in matched]
        if fresh:
            matched[fresh[0]] = primitive
        else:
            ghosts += 1
    found = sum(1 for t in signal if t.index in matched)
    return dict(signal=len(signal), found=found, primitives=len(prims), ghosts=ghosts,
                matched=matched)


def in_acceptance(image, track, minimum=3):
    """Every SL of the chamber has at least ``minimum`` of the track's hits."""
    counts = {}
    for hit in track.hits:
        counts[hit.stream] = counts.get(hit.stream, 0) + 1
    streams = [s for s, _, _ in gen.chambers(image)[track.chamber]]
    return all(counts.get(s, 0) >= minimum for s in streams)


# FIGURE: SINGLE MUONS

def single_muons(image, bx_count, seed, spacing=20, noise_rate=0.0, pileup_rate=0.0,
                 efficiency=1.0):
    rng = np.random.default_rng(seed)
    chambers = len(gen.chambers(image))
    signal = []
    for bx in range(16, bx_count - 64 - spacing, spacing):
        for chamber in range(chambers):
            # the two theta chambers of a group share one output slot per BX
            shift = spacing // 2 if image == "theta" and chamber % 2 else 0
            signal.append(gen.random_track(image, chamber, bx + shift, rng, margin=2))
    event = gen.generate(image, bx_count, int(rng.integers(1 << 31)), muons=signal,
                         pileup_rate=pileup_rate, noise_rate=noise_rate, efficiency=efficiency,
                         first_bx=16, last_bx=bx_count - 64)
    signal_tracks = [t for t in event.tracks[:len(signal)] if in_acceptance(image, t)]
    result, link = run_event(event, bx_count)
    totals = score(image, event, result, signal_tracks)
    totals["link_dropped"] = sum(link.dropped)
    totals["hits"] = len(event.hits)
    totals["bx"] = bx_count
    return totals


def figure_efficiency(quick=False):
    bx_count = 1200 if quick else 4000
    rows = []
    settings = [
        ("single muons", dict()),
        ("95% hit efficiency", dict(efficiency=0.95)),
        ("noise 20 kHz per cell", dict(noise_rate=20e3)),
        ("noise 100 kHz per cell", dict(noise_rate=100e3)),
        ("pileup 0.02 per chamber per BX", dict(pileup_rate=0.02)),
        ("pileup 0.05 per chamber per BX", dict(pileup_rate=0.05)),
    ]
    for image in ("phi", "theta"):
        for label, options in settings:
            totals = single_muons(image, bx_count, 11, **options)
            sl_hits = totals["hits"] / (bx_count * 8)
            rows.append([image, label, f"{sl_hits:.3f}", str(totals["signal"]),
                         pct(totals["found"], totals["signal"]),
                         pct(totals["ghosts"], totals["signal"]),
                         str(totals["link_dropped"])])
    return dict(header=["Image", "Run", "Hits per BX per SL", "Muons", "Efficiency",
                        "Ghosts per muon", "Hits dropped by the sender"], rows=rows)


# FIGURE: FIT LOAD AT THE RATED INPUT

def figure_fit_load(quick=False):
    """Muons at 0.05 per chamber per BX bring about 0.2 hits per BX to each
    SL, and noise fills every SL up to the offered rate."""
    bx_count = 1000 if quick else 3000
    muon_rate = 0.05
    rows = []
    for image in ("phi", "theta"):
        for offered in (0.5, 1.0, 1.25):
            rng = np.random.default_rng(21)
            event = gen.generate(image, bx_count, int(rng.integers(1 << 31)), muon_rate=muon_rate,
                                 noise_per_sl=offered - 4 * muon_rate, first_bx=16,
                                 last_bx=bx_count - 64)
            words, link = sender.send_hits(event.hits, bx_count)
            result = chain.run(image, words)
            counters = dict(result.counters)
            sl_bx = 8 * (bx_count - 79)
            sent = sum(1 for row in words for w in row if not formats.is_empty(w))

            def total(name):
                return sum(counters[f"sl {s} {name}"] for s in range(8))

            def worst(name):
                return max(counters[f"sl {s} {name}"] for s in range(8)) / bx_count

            signal = [t for t in event.tracks if in_acceptance(image, t)]
            totals = score(image, event, result, signal)
            found, sl_tracks = sl_efficiency(event, result)
            rows.append([image, f"{len(event.hits) / sl_bx:.2f}", f"{sent / sl_bx:.2f}",
                         pct(sum(link.dropped), len(event.hits)),
                         f"{total('fits_requested') / sl_bx:.2f} ({worst('fits_requested'):.2f})",
                         f"{total('fits_done') / sl_bx:.2f}",
                         f"{total('fits_dropped') / sl_bx:.3f} ({worst('fits_dropped'):.3f})",
                         pct(total('fits_dropped'), total('fits_requested')),
                         f"{total('groups_dropped') / sl_bx:.3f}",
                         pct(found, sl_tracks), pct(totals["found"], totals["signal"])])
    return dict(header=["Image", "Hits offered per BX per SL", "Hits sent per BX per SL",
                        "Hits dropped by the sender", "Fits requested per BX per SL (worst SL)",
                        "Fits done per BX per SL", "Fits dropped per BX per SL (worst SL)",
                        "Fits dropped", "Groups dropped per BX per SL", "SL segment efficiency",
                        "Primitive efficiency"],
                rows=rows)


# FIGURE: MATCHER SPREAD

def figure_matcher(quick=False):
    per_spread = 12 if quick else 40
    rng = np.random.default_rng(31)
    spacing = 40
    spreads = list(range(-8, 9))
    tracks = []
    spread_of = []
    for n in range(per_spread * len(spreads)):
        spread = spreads[n % len(spreads)]
        chamber = n % 4
        bx = 16 + spacing * (n // 4)
        tracks.append(gen.spread_track(chamber, bx, spread, rng))
        spread_of.append(spread)
    bx_count = 16 + spacing * (len(tracks) // 4 + 1) + 64
    event = gen.generate("phi", bx_count, 1, muons=tracks)
    result, _ = run_event(event, bx_count)
    totals = score("phi", event, result, event.tracks)
    rows = []
    for spread in spreads:
        chosen = [t for t, s in zip(event.tracks, spread_of) if s == spread]
        found = [totals["matched"][t.index] for t in chosen if t.index in totals["matched"]]
        latency = [p["row"] - max(h.arrival for h in t.hits)
                   for t in chosen if t.index in totals["matched"]
                   for p in [totals["matched"][t.index]]]
        eight = sum(1 for p in found if p["quality"] == 5)
        rows.append([str(spread), str(len(chosen)), pct(len(found), len(chosen)),
                     pct(eight, len(chosen)),
                     f"{min(latency)} to {max(latency)}" if latency else "-"])
    rows.append(["all", str(len(tracks)), pct(totals["found"], totals["signal"]), "",
                 f"ghosts {totals['ghosts']}"])
    return dict(header=["SL3 minus SL1 finish (BX)", "Muons", "Efficiency", "Eight-hit primitive",
                        "Slot after the newest hit (BX)"], rows=rows)


# FIGURE: MUONS 64 BX APART

def figure_64bx(quick=False):
    rows = []
    repeats = 6 if quick else 20
    for image in ("phi", "theta"):
        rng = np.random.default_rng(41)
        chambers = len(gen.chambers(image))
        tracks = []
        for n in range(repeats):
            for chamber in range(chambers):
                first = gen.random_track(image, chamber, 16, rng, margin=2)
                base = 16 + 200 * n + 8 * (chamber // 2) + 32 * (chamber % 2)
                first = gen.Track(chamber, base * 32 + (first.t0 & 31), first.x0, first.slope)
                tracks += [first, gen.repeat_track(first, 64), gen.repeat_track(first, 128)]
        bx_count = 200 * repeats + 64
        event = gen.generate(image, bx_count, 1, muons=tracks)
        result, _ = run_event(event, bx_count)
        totals = score(image, event, result, event.tracks)
        counters = dict(result.counters)
        killed = sum(counters[f"sl {s} ghost killed_on_entry"] + counters[f"sl {s} ghost entries_killed"]
                     for s in range(8))
        for k, label in enumerate(("first muon", "64 BX later", "128 BX later")):
            chosen = event.tracks[k::3]
            found = sum(1 for t in chosen if t.index in totals["matched"])
            rows.append([image, label, str(len(chosen)), pct(found, len(chosen))])
        rows.append([image, "ghost-filter kills, ghosts", "", f"{killed}, {totals['ghosts']}"])
    return dict(header=["Image", "Muon", "Muons", "Efficiency"], rows=rows)


# FIGURE: TWINS AND OVERLAPS

def segment_tracks(event, result):
    """Released segments, each with the muons it finds.

    A segment finds a muon when each of its hits has the cell and time of
    that muon's hit in the same layer, and its t0 is within one BX of the
    muon's. Two muons can leave identical hits in one cell, so hit content
    is compared instead of hit identity.
    """
    sent = {}
    for hit in event.hits:
        if hit.arrival is not None:
            sent[(hit.stream, hit.layer, hit.arrival)] = hit
    content = {}
    for track in event.tracks:
        for hit in track.hits:
            content.setdefault((hit.stream, hit.layer, hit.cell, hit.time), set()).add(track.index)
    out = []
    for cycle, stream, word in result.segments:
        fields = unpack_segment(word)
        newest = cycle // 2 - 3
        owners = None
        for layer in range(4):
            if not (fields["mask"] >> layer) & 1:
                continue
            tag = (word >> (6 * layer)) & 63
            arrival = newest - ((newest - tag) & 63)
            hit = sent.get((stream, layer, arrival))
            tracks = set() if hit is None else content.get((stream, layer, hit.cell, hit.time), set())
            owners = tracks if owners is None else owners & tracks
        good = set()
        for index in owners or ():
            error = (fields["t0"] - event.tracks[index].t0) & 0x7FFF
            if min(error, 0x8000 - error) <= T0_TOLERANCE:
                good.add(index)
        out.append((stream, fields, good))
    return out


def sl_efficiency(event, result):
    """SL tracks of three or more hits that have a released segment."""
    found = set()
    for stream, fields, owners in segment_tracks(event, result):
        found.update((stream, index) for index in owners)
    tracks = [(s, t.index) for t in event.tracks for s in {h.stream for h in t.hits}
              if sum(1 for h in t.hits if h.stream == s) >= 3]
    return sum(1 for key in tracks if key in found), len(tracks)


def figure_ghosts(quick=False):
    rows = []
    count = 40 if quick else 160
    for image in ("phi", "theta"):
        chambers = len(gen.chambers(image))
        for kind in ("twins", "overlap"):
            rng = np.random.default_rng(51)
            tracks = []
            spacing = 40
            for n in range(count):
                chamber = n % chambers
                bx = 16 + spacing * (n // chambers)
                if image == "theta" and chamber % 2:
                    bx += spacing // 2
                if kind == "twins":
                    tracks.append(gen.twin_track(image, chamber, bx, rng))
                else:
                    tracks += gen.overlap_pair(image, chamber, bx, rng)
            bx_count = 16 + spacing * (count // chambers + 1) + 64
            event = gen.generate(image, bx_count, 1, muons=tracks)
            result, _ = run_event(event, bx_count)
            segments = segment_tracks(event, result)
            counters = dict(result.counters)

            sl_tracks = sum(1 for t in event.tracks for s in {h.stream for h in t.hits}
                            if sum(1 for h in t.hits if h.stream == s) >= 3)
            found_by = {}
            ghosts = 0
            for stream, fields, owners in segments:
                if not owners:
                    ghosts += 1
                for index in owners:
                    found_by[(stream, index)] = found_by.get((stream, index), 0) + 1
            found = len(found_by)
            duplicates = sum(v - 1 for v in found_by.values())
            entered = sum(counters[f"sl {s} ghost entered"] for s in range(8))
            kills = sum(counters[f"sl {s} ghost killed_on_entry"] + counters[f"sl {s} ghost entries_killed"]
                        for s in range(8))
            late = sum(counters[f"sl {s} ghost late_kills"] for s in range(8))
            totals = score(image, event, result, event.tracks)
            rows.append([image, kind, str(len(event.tracks)), str(sl_tracks),
                         pct(found, sl_tracks), str(duplicates), str(ghosts),
                         f"{entered} / {kills} / {late}",
                         f"{totals['found']} / {totals['ghosts']}"])
    return dict(header=["Image", "Case", "Muons", "SL tracks", "SL tracks with a segment",
                        "Duplicate segments", "Ghost segments", "Entered / killed / late kills",
                        "Primitives matched / ghosts"], rows=rows)


# OUTPUT

# FIGURE: RUNNER-UP AND FULL ENTRIES AT THE SCHEDULER

class WatchedScheduler(scheduler.Scheduler):
    """Counts handoffs that send the runner-up and handoffs of entries that
    dropped a third item."""

    runner_sent = 0
    crowded = 0

    def clock(self, cycle, item=None):
        if cycle % 2 == 0:
            bx = (cycle // 2 + self.bx_at_release) & 0xFFF
            entry = self.entries[(bx - scheduler.HANDOFF_BX) % scheduler.TABLE_ENTRIES]
            best, sent = entry["best"], self.counters["sent"]
            WatchedScheduler.crowded += entry["crowded"]
            out = super().clock(cycle, item)
            if self.counters["sent"] > sent and entry["banks"][best] is None:
                WatchedScheduler.runner_sent += 1
            return out
        return super().clock(cycle, item)


def figure_crowding(quick=False):
    bx_count = 1500 if quick else 6000
    settings = [("pileup 0.05 per chamber per BX", dict(pileup_rate=0.05)),
                ("noise 100 kHz per cell", dict(noise_rate=100e3)),
                ("both, muons every 10 BX", dict(pileup_rate=0.05, noise_rate=100e3, spacing=10))]
    rows = []
    for image in ("phi", "theta"):
        for label, options in settings:
            options = dict(options)
            spacing = options.pop("spacing", 20)
            rng = np.random.default_rng(11)
            signal = []
            for bx in range(16, bx_count - 64 - spacing, spacing):
                for chamber in range(len(gen.chambers(image))):
                    shift = spacing // 2 if image == "theta" and chamber % 2 else 0
                    signal.append(gen.random_track(image, chamber, bx + shift, rng, margin=2))
            event = gen.generate(image, bx_count, int(rng.integers(1 << 31)), muons=signal,
                                 first_bx=16, last_bx=bx_count - 64, **options)
            words, _ = sender.send_hits(event.hits, bx_count)
            WatchedScheduler.runner_sent = WatchedScheduler.crowded = 0
            chain.Scheduler = WatchedScheduler
            try:
                result = chain.run(image, words)
            finally:
                chain.Scheduler = scheduler.Scheduler
            totals = {}
            for name, value in result.counters:
                if " scheduler " in name:
                    key = name.rsplit(" ", 1)[1]
                    totals[key] = totals.get(key, 0) + value
            rows.append([image, label, str(totals["received"]), str(totals["late_cancels"]),
                         str(totals["sent"]), str(WatchedScheduler.runner_sent),
                         str(WatchedScheduler.crowded), str(totals["crowded_losses"])])
    return dict(header=["Image", "Run", "Items", "Late cancels", "Sent", "Sent by the runner-up",
                        "Handoffs after a third item", "crowded_losses"], rows=rows)


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def rst_table(title, table):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [table["header"]] + table["rows"]:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def text_table(table):
    widths = [max(len(str(r[k])) for r in [table["header"]] + table["rows"])
              for k in range(len(table["header"]))]
    lines = []
    for row in [table["header"]] + table["rows"]:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    return "\n".join(lines)


FIGURES = {
    "efficiency": ("Efficiency and ghosts of single muons", figure_efficiency),
    "fit-load": ("Fit load at about one hit per BX per SL", figure_fit_load),
    "matcher": ("Matcher with SL1 and SL3 segments 0 to 8 BX apart", figure_matcher),
    "64bx": ("Muons repeated 64 and 128 BX later", figure_64bx),
    "ghosts": ("Twin hypotheses and overlapping muons", figure_ghosts),
    "crowding": ("Runner-up and full entries at the scheduler", figure_crowding),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="*", help="figure names (default all)")
    parser.add_argument("--quick", action="store_true", help="shorter runs")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    args = parser.parse_args()
    names = args.figures or list(FIGURES)
    for name in names:
        if name not in FIGURES:
            parser.error(f"unknown figure {name}, choose from {', '.join(FIGURES)}")
    for name in names:
        title, function = FIGURES[name]
        start = time.time()
        table = function(args.quick)
        command = "python3 model/figures.py " + ("--quick " if args.quick else "") + name
        print(f"{title} ({command}, {time.time() - start:.0f} s)")
        print(rst_table(title, table) if args.rst else text_table(table))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
