import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dttp.core import pack_segment, unpack_segment  # noqa: E402
from dttp import ghost  # noqa: E402


def segment(tags, chi2=10, stamp=None, lat=0, mask=None):
    """Tags per layer, None for an absent layer."""
    if mask is None:
        mask = sum(1 << layer for layer, tag in enumerate(tags) if tag is not None)
    word = sum((tag & 63) << (6 * layer) for layer, tag in enumerate(tags) if tag is not None)
    if stamp is None:
        stamp = max(tag for tag in tags if tag is not None)
    return pack_segment(tags=word, mask=mask, lat=lat & mask, chi2=chi2, stamp=stamp & 63)


def run_filter(arrivals, cycles=None):
    """Returns releases {cycle: word}, late kills {cycle: (mask, gen)} and the filter."""
    unit = ghost.GhostFilter()
    entries = dict(arrivals)
    last = max(entries) if entries else 0
    releases, late = {}, {}
    for cycle in range(cycles or last + 80):
        out = unit.clock(cycle, cycle in entries, entries.get(cycle, 0))
        if out["valid"]:
            releases[cycle] = out["segment"]
        if out["late_kill_mask"]:
            late[cycle] = (out["late_kill_mask"], out["late_kill_gen"])
    return releases, late, unit


def random_arrivals(rng, count, rate):
    arrivals = []
    cycle = 0
    for _ in range(count):
        cycle += 1 if rng.random() < rate else rng.randint(2, 40)
        bx = cycle // 2
        stamp = bx - rng.randint(6, 10)
        mask = rng.choice([15, 15, 14, 13, 11, 7])
        tags = [(stamp - rng.randint(0, 7)) if (mask >> layer) & 1 else None for layer in range(4)]
        tags[max(layer for layer in range(4) if (mask >> layer) & 1)] = stamp
        arrivals.append((cycle, segment(tags, chi2=rng.randint(0, 12), stamp=stamp,
                                        lat=rng.randrange(16))))
    return arrivals


# CYCLE MODEL AGAINST THE SEQUENTIAL REFERENCE

def test_cycle_model_matches_sequential_reference():
    rng = random.Random(2024)
    total_late = total_killed = 0
    for trial in range(30):
        rate = rng.choice([0.2, 0.5, 0.8, 1.0])
        arrivals = random_arrivals(rng, 300, rate)
        releases, late, unit = run_filter(arrivals)
        expected_releases, expected_late = ghost.reference_events(ghost.reference_filter(arrivals))
        assert releases == expected_releases, trial
        assert late == expected_late, trial
        total_late += unit.counters["late_kills"]
        total_killed += unit.counters["killed_on_entry"]
        assert unit.counters["entered"] == 300
        assert len(releases) == sum(1 for r in ghost.reference_filter(arrivals) if r["released"])
    # the traffic must exercise the pipeline bypass and the late kills
    assert total_late > 20 and total_killed > 500


def test_reference_verdicts_in_pipeline_order():
    """The three segments ahead of an entering one count with their verdicts."""
    # A kills B (entered one cycle apart), C shares a hit only with B: C lives
    # because B is dead by the time C duels it.
    a = segment([10, 11, 12, 13], chi2=1)
    b = segment([10, 20, 21, None], chi2=1)
    c = segment([None, 20, 22, 23], chi2=1, stamp=23)
    records = ghost.reference_filter([(50, a), (51, b), (52, c)])
    assert [r["alive"] for r in records] == [True, False, True]
    releases, late, _ = run_filter([(50, a), (51, b), (52, c)])
    assert sorted(releases) == [50 + ghost.RELEASE_CYCLES, 52 + ghost.RELEASE_CYCLES]


# REVIEW CASE: TWO MUONS EXACTLY 64 BX APART

def test_muons_64_bx_apart_do_not_kill_each_other():
    first = [segment([3, 4, 6, 7], chi2=2, stamp=7), segment([3, 5, 6, 7], chi2=9, stamp=7)]
    # the second muon's hits arrive 64 BX later, so their tags are the same
    second = [segment([3, 4, 6, 7], chi2=5, stamp=7), segment([3, 5, 6, 7], chi2=9, stamp=7)]
    start = 2 * (7 + 8)
    arrivals = [(start, first[0]), (start + 1, first[1]),
                (start + 128, second[0]), (start + 129, second[1])]
    releases, late, unit = run_filter(arrivals)
    ids = sorted(unpack_segment(word)["id"] for word in releases.values())
    # one segment of each muon survives and nothing is killed across the 64 BX
    assert ids == [0, 2]
    assert not late
    assert unit.counters["expired"] >= 1


def test_expired_entry_takes_no_part():
    old = segment([3, 4, 6, 7], chi2=1, stamp=7)
    new = segment([3, 40, 41, 42], chi2=30, stamp=42)
    # d = 35 puts the entry outside the duel window
    releases, _, _ = run_filter([(2 * 15, old), (2 * 49, new)])
    assert len(releases) == 2
    # with d = 31 the two duel and the worse new one dies
    new = segment([3, 32, 33, 38], chi2=30, stamp=38)
    releases, _, _ = run_filter([(2 * 15, old), (2 * 46, new)])
    assert len(releases) == 1
    # the same entry expires at phase 0 of BX 47 (stamp 7 + 40), before the duel
    releases, _, unit = run_filter([(2 * 15, old), (2 * 47, new)], 2 * 47 + 1)
    assert unit.counters["expired"] == 1
    releases, _, unit = run_filter([(2 * 15, old), (2 * 47, new)])
    assert len(releases) == 2


def test_entry_out_of_duel_window_before_expiry():
    old = segment([3, 4, 6, 7], chi2=1, stamp=7)
    # at BX 46 the entry is 39 BX old and not expired, but d = 33
    new = segment([3, 38, 39, 40], chi2=30, stamp=40)
    releases, _, unit = run_filter([(2 * 15, old), (2 * 46, new)], 2 * 46 + 20)
    assert len(releases) == 2


# REVIEW CASE: TWIN HYPOTHESES AND A GHOST OVER TWO TRACKS

def test_twin_hypotheses_in_consecutive_cycles():
    tags = [20, 21, 22, 23]
    worse = segment(tags, chi2=40, lat=0b0101)
    better = segment(tags, chi2=6, lat=0b1010)
    for order in ((worse, better), (better, worse)):
        releases, late, unit = run_filter([(50, order[0]), (51, order[1])])
        assert list(releases.values()) == [better | ((order.index(better)) << 96)]
        assert not late
    # equal quality keeps the older one
    releases, _, _ = run_filter([(50, worse), (51, segment(tags, chi2=40, lat=0b1010))])
    assert list(releases) == [50 + ghost.RELEASE_CYCLES]


def test_dying_ghost_does_not_kill_other_track():
    track_b = segment([30, 31, None, 33], chi2=3)          # three hits of track B
    track_a = segment([40, 41, 42, 43], chi2=2)            # track A
    ghost_ab = segment([30, 41, 42, 33], chi2=20)          # shares hits with both
    arrivals = [(100, track_b), (101, track_a), (102, ghost_ab)]
    releases, late, unit = run_filter(arrivals)
    assert sorted(unpack_segment(w)["id"] for w in releases.values()) == [0, 1]
    assert unit.counters["killed_on_entry"] == 1 and unit.counters["entries_killed"] == 0
    # without track A the ghost survives and kills track B
    releases, _, _ = run_filter([(100, track_b), (102, ghost_ab)])
    assert sorted(unpack_segment(w)["id"] for w in releases.values()) == [1]


# LATE KILL

def test_late_kill_of_released_three_hit_segment():
    three = segment([10, 11, 12, None], chi2=1, stamp=12)
    four = segment([10, 11, 12, 14], chi2=30, stamp=14)
    release = 40 + ghost.RELEASE_CYCLES
    verdict = ghost.VERDICT_CYCLES
    arrivals = [(40, three), (release + 1, four)]
    releases, late, unit = run_filter(arrivals)
    assert release in releases
    assert late == {release + 1 + verdict: (1 << 0, 0)}
    assert unit.counters["late_kills"] == 1 and unit.counters["entries_killed"] == 1
    # a kill that takes effect in the release cycle stops the release instead
    releases, late, _ = run_filter([(40, three), (release - verdict, four)])
    assert release not in releases and not late


def test_late_kill_names_generation():
    filler = [(10 + 3 * n, segment([n % 64, None, (n + 1) % 64, (n + 2) % 64], chi2=5,
                                   stamp=(5 + n) % 64)) for n in range(37)]
    start = 10 + 3 * 37
    three = segment([50, 51, 52, None], chi2=1, stamp=52)
    four = segment([50, 51, 52, 53], chi2=1, stamp=53)
    arrivals = filler + [(start, three), (start + 20, four)]
    records = ghost.reference_filter(arrivals)
    number = 37
    assert records[number]["late_kill_cycle"] == start + 24
    _, late, _ = run_filter(arrivals)
    slot, gen = number % 32, (number >> 5) & 3
    assert late[start + 24] == (1 << slot, gen << (2 * slot))


# LATE KILL AGAINST ID REUSE

def id_reuse_arrivals(killer_entry, gap=1):
    """X, then fillers every ``gap`` cycles, K killing X as entry ``killer_entry``
    after it, and Y as the 128th entry after X, which gets X's id back."""
    victim = segment([1, 2, 3, None], chi2=1, stamp=0)
    killer = segment([1, 4, 5, 6], chi2=1, stamp=1)
    reuse = segment([7, 8, 9, None], chi2=1, stamp=2)
    arrivals = [(0, victim)]
    for entry in range(1, 129):
        cycle = entry * gap
        if entry == killer_entry:
            word = killer
        elif entry == 128:
            word = reuse
        else:
            tag = 10 + entry % 40
            word = segment([tag, tag, tag, tag], chi2=5, stamp=cycle // 2)
        arrivals.append((cycle, word))
    return arrivals


def late_kill_table_after(arrivals):
    from dttp import scheduler
    unit = ghost.GhostFilter()
    table = scheduler.LateKillTable()
    entries = dict(arrivals)
    kills, releases = {}, {}
    for cycle in range(max(entries) + 40):
        out = unit.clock(cycle, cycle in entries, entries.get(cycle, 0))
        if out["late_kill_mask"]:
            kills[cycle] = out["late_kill_mask"]
        if out["valid"]:
            releases[unpack_segment(out["segment"])["id"]] = cycle
        table.update(cycle, [(out["late_kill_mask"], out["late_kill_gen"]), None])
    return kills, releases, table


def test_reused_id_outlives_late_kill_record():
    # The killer is at most 32 entries after its victim, because the history
    # holds the last 32. The id comes back 128 entries after the victim, so
    # its release is at least 96 entries and 12 cycles after the killer's
    # entry. At a gap of 5 cycles the victim expires after 15 entries.
    for gap, last in ((1, 32), (2, 32), (5, 15)):
        for killer_entry in range(1, last + 1):
            kills, releases, table = late_kill_table_after(id_reuse_arrivals(killer_entry, gap))
            kill_cycle = killer_entry * gap + ghost.VERDICT_CYCLES
            if kill_cycle <= ghost.RELEASE_CYCLES:
                assert not kills
                continue
            assert kills == {kill_cycle: 1}
            release = releases[0]
            assert release == 128 * gap + ghost.RELEASE_CYCLES
            assert release // 2 - kill_cycle // 2 >= 52
            assert not table.killed(release, 0, 0)


def test_victim_out_of_history_is_not_killed():
    # A rival 33 or more entries after a segment no longer finds it.
    for killer_entry in (33, 55):
        kills, releases, table = late_kill_table_after(id_reuse_arrivals(killer_entry))
        assert not kills
        assert releases[0] == 128 + ghost.RELEASE_CYCLES
        assert not table.killed(releases[0], 0, 0)


def test_reference_history_depth_matches_cycle_model():
    for killer_entry in (31, 32, 33):
        arrivals = id_reuse_arrivals(killer_entry)
        releases, late, _ = run_filter(arrivals)
        expected_releases, expected_late = ghost.reference_events(ghost.reference_filter(arrivals))
        assert releases == expected_releases
        assert late == expected_late
