import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dttp import chamber_filter as cf, formats, refit  # noqa: E402
from dttp.chamber_filter import ChamberFilter  # noqa: E402
from dttp.global_coords import GlobalCoords  # noqa: E402
from dttp.scheduler import LateKillTable, Scheduler  # noqa: E402


def candidate(stamp, quality, chi2, sl1, sl3, position=30000, slope=0):
    return dict(t0=(stamp * 32 + 7) & 0x7FFF, position=position, slope=slope, chi2=chi2,
                quality=quality, stamp=stamp & 0x3F, sl1_id=sl1, sl3_id=sl3)


def cycle_at(bx, phase=0):
    return 2 * bx + phase


def kill_cycle(stamp):
    """A loser's kill is on the ports in the handoff cycle of its slot."""
    return cycle_at(stamp + 30)


def late_vector(stream, ident):
    vector = [(0, 0), (0, 0)]
    vector[stream] = (1 << (ident & 0x1F), (ident >> 5) << (2 * (ident & 0x1F)))
    return tuple(vector)


class Chain:
    """Chamber filter, global coordinates and scheduler of one phi group."""

    def __init__(self, group=0):
        self.table = LateKillTable()
        self.filter = ChamberFilter(group, self.table)
        self.coords = GlobalCoords("phi", group)
        self.scheduler = Scheduler(self.table)
        self.sent = []
        self.kills = []

    def run(self, candidates, cycles, late=None):
        late = late or {}
        for cycle in range(cycles):
            self.table.update(cycle, late.get(cycle))
            out = self.filter.clock(cycle, candidate=candidates.get(cycle))
            self.kills += [(cycle, kill["stamp"], kill["cid"]) for kill in out["kills"]]
            coords = self.coords.clock(cycle, item=out["item"], kills=out["kills"])
            slot = self.scheduler.clock(cycle, item=coords["item"], kills=out["kills"])
            if slot["slot_valid"] and slot["slot"]:
                self.sent.append(formats.unpack_primitive(slot["slot"]))
        return self

    def sent_t0(self):
        return [(p["t0_bx"], p["quality"]) for p in self.sent]


# DUELS

def test_segment_kept_only_in_best_candidate():
    first = candidate(30, 4, 50, 1, 2)
    second = candidate(31, 5, 60, 1, 3)
    chain = Chain().run({cycle_at(52): first, cycle_at(54): second}, 200)
    assert chain.sent_t0() == [(31, 5)]
    assert chain.kills == [(kill_cycle(30), 30, 0)]
    assert chain.filter.counters["entries_killed"] == 1
    assert chain.scheduler.counters["filter_cancels"] == 1


def test_worse_or_equal_newcomer_dies():
    for quality, chi2 in ((4, 10), (5, 60), (5, 61)):
        first = candidate(30, 5, 60, 1, 2)
        second = candidate(31, quality, chi2, 7, 2)
        chain = Chain().run({cycle_at(52): first, cycle_at(54): second}, 200)
        assert chain.sent_t0() == [(30, 5)], (quality, chi2)
        assert chain.kills == [(kill_cycle(31), 31, 1)]
        assert chain.filter.counters["killed_on_entry"] == 1


def test_lower_chi2_wins_at_equal_quality():
    first = candidate(30, 4, 60, 1, 2)
    second = candidate(31, 4, 59, 1, 9)
    chain = Chain().run({cycle_at(52): first, cycle_at(54): second}, 200)
    assert chain.sent_t0() == [(31, 4)]


def test_disjoint_candidates_both_survive():
    chain = Chain().run({cycle_at(52): candidate(30, 4, 60, 1, 2),
                         cycle_at(54): candidate(31, 5, 10, 3, 4)}, 200)
    assert chain.sent_t0() == [(30, 4), (31, 5)]
    assert chain.kills == []


def test_back_to_back_candidates_see_each_other():
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(30, 5, 5, 4, 2)
    third = candidate(31, 4, 5, 1, 6)
    chain = Chain().run({100: first, 101: second, 102: third}, 300)
    assert chain.kills == [(kill_cycle(30), 30, 0)]
    # the third shares only SL1 with the first, which is already dead
    assert sorted(chain.sent_t0()) == [(30, 5), (31, 4)]


def test_one_kill_per_shared_segment():
    chain = Chain().run({100: candidate(30, 3, 5, 1, 2), 101: candidate(31, 3, 5, 3, 4),
                         102: candidate(32, 5, 5, 1, 4)}, 300)
    assert sorted(chain.kills) == [(kill_cycle(30), 30, 0), (kill_cycle(31), 31, 1)]
    assert chain.sent_t0() == [(32, 5)]


# REFERENCE: ONE CANDIDATE AT A TIME

def reference_survivors(entered, history=16, expiry=32, delay=2):
    """entered: list of (cycle, item) in entry order. Returns the set of entry numbers alive
    and the set of those killed at or after their handoff cycle, whose kill the filter
    need not send."""
    alive = set()
    overdue = set()
    for n, (cycle, item) in enumerate(entered):
        verdict = cycle + delay
        # the last phase 0 before the verdict cycle decides expiry
        last_phase0_bx = verdict // 2 if verdict % 2 else verdict // 2 - 1
        sharing = []
        for m in range(max(0, n - history), n):
            other = entered[m][1]
            if m not in alive or (last_phase0_bx - other["stamp"]) % 64 >= expiry:
                continue
            if other["ids"][0] == item["ids"][0] or other["ids"][1] == item["ids"][1]:
                sharing.append(m)
        if any(not cf.strictly_better(item, entered[m][1]) for m in sharing):
            continue
        alive -= set(sharing)
        alive.add(n)
        overdue |= {m for m in sharing
                    if 2 * ((verdict // 2 - entered[m][1]["stamp"]) % 64) + verdict % 2 >= 60}
    return alive, overdue


def test_random_stream_matches_one_at_a_time_reference():
    rng = random.Random(23)
    for trial in range(20):
        candidates = {}
        for bx in range(20, 200):
            if rng.random() < 0.8:
                age = rng.randrange(14, 26)
                candidates[cycle_at(bx, rng.randrange(2))] = candidate(
                    bx - age, rng.randrange(3, 6), rng.randrange(8), rng.randrange(10),
                    rng.randrange(10))
        chain = Chain().run(candidates, 500)
        assert chain.filter.counters["reprieved"] == 0
        entered = [(cycle, cf.candidate_item(c, n % 32))
                   for n, (cycle, c) in enumerate(sorted(candidates.items()))]
        assert chain.filter.counters["entered"] == len(entered)
        killed = set()
        for kill_cycle, stamp, cid in chain.kills:
            matches = [n for n, (cycle, item) in enumerate(entered)
                       if item["stamp"] == stamp and item["cid"] == cid and cycle < kill_cycle]
            killed.add(matches[-1])
        survivors = set(range(len(entered))) - killed
        alive, overdue = reference_survivors(entered)
        assert survivors - overdue == alive - overdue, trial


# LATE KILLS, EXPIRY AND DEADLINES

def test_late_killed_entry_loses_its_kill():
    first = candidate(30, 5, 5, 1, 2)
    second = candidate(32, 4, 5, 1, 7)
    # the better entry's SL3 segment is late-killed before the duel
    chain = Chain().run({cycle_at(50): first, cycle_at(53): second}, 300,
                        late={cycle_at(51): late_vector(1, 2)})
    assert chain.sent_t0() == [(32, 4)]
    assert chain.kills == []
    assert chain.filter.counters["killed_on_entry"] == 1
    assert chain.filter.counters["reprieved"] == 1
    assert chain.scheduler.counters["late_cancels"] == 1


def test_late_kill_at_entry():
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(31, 5, 5, 1, 3)
    # A kill raised before the entry cycle refuses the second candidate. One
    # raised in the entry cycle lets it enter and beat the first, whose kill
    # is then withheld.
    for raised, entry_kills, reprieved in ((109, 1, 0), (110, 0, 1)):
        chain = Chain().run({cycle_at(50): first, 110: second}, 300,
                            late={raised: late_vector(1, 3)})
        assert chain.sent_t0() == [(30, 3)], raised
        assert chain.filter.counters["entry_late_kills"] == entry_kills, raised
        assert chain.filter.counters["reprieved"] == reprieved, raised
        assert chain.kills == [], raised


def test_killer_late_killed_after_the_verdict():
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(31, 5, 5, 1, 3)
    # The first is picked at phase 1 of BX 58 and the table is asked two
    # cycles later, on the records written up to cycle 118.
    for raised, sent, kills in ((106, [(30, 3)], []), (118, [(30, 3)], []),
                                (119, [], [(kill_cycle(30), 30, 0)]), (None, [(31, 5)],
                                                                        [(kill_cycle(30), 30, 0)])):
        late = {} if raised is None else {raised: late_vector(1, 3)}
        chain = Chain().run({100: first, 102: second}, 300, late=late)
        assert chain.sent_t0() == sent, raised
        assert chain.kills == kills, raised
        assert chain.filter.counters["entries_killed"] == 1
        # the second's own slot, one BX later, is cancelled after the first's has left
        lost = chain.filter.counters["killer_cancelled_after_kill"]
        assert lost == (1 if raised == 119 else 0), raised


def test_killed_shared_segment_cancels_both():
    # A late kill of the segment that both share reprieves the loser and
    # cancels both items.
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(31, 5, 5, 1, 3)
    chain = Chain().run({100: first, 102: second}, 300, late={110: late_vector(0, 1)})
    assert chain.sent_t0() == []
    assert chain.kills == []
    assert chain.filter.counters["reprieved"] == 1
    assert chain.scheduler.counters["late_cancels"] == 2


def test_loser_of_two_sharers_is_reprieved_by_either():
    sl1_sharer = candidate(29, 5, 5, 1, 2)
    sl3_sharer = candidate(30, 5, 5, 3, 4)
    loser = candidate(31, 3, 5, 1, 4)
    entries = {100: sl1_sharer, 102: sl3_sharer, 104: loser}
    one = late_vector(1, 2)
    both = (late_vector(0, 3)[0], one[1])
    # The killer record names both sharers by their other segments, so one
    # late kill reprieves the loser even if the other sharer still beats it.
    for late, sent in (({}, [(29, 5), (30, 5)]), ({110: one}, [(30, 5), (31, 3)]),
                       ({110: both}, [(31, 3)])):
        chain = Chain().run(entries, 300, late=late)
        assert chain.sent_t0() == sent
        assert chain.filter.counters["killed_on_entry"] == 1
        assert chain.filter.counters["reprieved"] == (1 if late else 0)


def test_two_losers_of_one_stamp_have_their_kills_at_the_handoff():
    # L1 and L2 (stamp 30) lose to K1 and K2 (stamp 31), each on its SL3
    # segment. Both kills are due together and take the two lanes, so the slot
    # of stamp 30 leaves empty and the better killer has the slot of stamp 31.
    entries = {cycle_at(53): candidate(30, 3, 5, 1, 2), cycle_at(54): candidate(30, 3, 5, 3, 4),
               cycle_at(55): candidate(31, 4, 5, 5, 2), cycle_at(56): candidate(31, 4, 3, 6, 4)}
    chain = Chain().run(entries, 300)
    assert chain.sent_t0() == [(31, 4)]
    assert chain.kills == [(kill_cycle(30), 30, 0), (kill_cycle(30), 30, 1)]
    assert chain.scheduler.counters["filter_cancels"] == 2
    assert chain.scheduler.counters["filter_kill_misses"] == 0


def test_third_loser_of_one_stamp_waits_a_cycle():
    # Three losers of one stamp are due together. Two kills go out in the
    # handoff cycle, the third one cycle later, after the slot has left.
    best = candidate(30, 5, 5, 1, 2)
    entries = {100: best}
    for n, sl3 in enumerate((3, 4, 5)):
        entries[102 + 2 * n] = candidate(30, 3, 5, 1, sl3)
    chain = Chain().run(entries, 300)
    assert chain.kills == [(kill_cycle(30), 30, 1), (kill_cycle(30), 30, 2),
                           (kill_cycle(30) + 1, 30, 3)]
    assert chain.sent_t0() == [(30, 5)]
    assert chain.scheduler.counters["filter_kill_misses"] == 0


def test_entry_beaten_after_its_pick_point():
    # A (stamp 30) holds its slot over B. A verdict in cycle 116 is in time
    # for A's pick in cycle 117. A killer that beats A after that puts A's
    # kill in a lane, which asks the table in the cycle after the verdict and
    # sends it in the next. Verdicts up to cycle 118 make the handoff in cycle
    # 120, so B comes out, and one in cycle 119 does not.
    loser = candidate(30, 5, 200, 1, 2)
    runner_up = candidate(30, 3, 30, 5, 6)
    for stamp, entry, sent, kills in ((31, 114, [(30, 3), (31, 5)], 0),
                                      (31, 115, [(30, 3), (31, 5)], 0),
                                      (31, 116, [(30, 3), (31, 5)], 0),
                                      (32, 117, [(30, 5), (32, 5)], 1),
                                      (32, 118, [(30, 5), (32, 5)], 1)):
        killer = candidate(stamp, 5, 100, 1, 9)
        chain = Chain().run({80: loser, 82: runner_up, entry: killer}, 300)
        assert chain.sent_t0() == sent, entry
        assert chain.kills == [(entry + 4 if entry >= 115 else 120, 30, 0)], entry
        assert chain.filter.counters["fast_kills"] == (entry >= 115), entry
        assert chain.scheduler.counters["filter_cancels"] == 1 - kills, entry
        assert chain.scheduler.counters["filter_kill_misses"] == kills, entry


def test_fast_kill_asks_the_table_about_its_killer():
    # L (stamp 30) has been due since phase 1 of BX 58 when K (stamp 31)
    # beats it at phase 0 of BX 59. The table asked in phase 1 of BX 59, with
    # the scheduler's handoff reading, withholds the kill if it names K's
    # segment by then, and L comes out in BX 62.
    loser = candidate(30, 3, 5, 10, 20)
    killer = candidate(31, 4, 5, 11, 20)
    for raised, sent, kills in ((cycle_at(58, 1), [(30, 3)], []),
                                (cycle_at(59, 0), [(30, 3)], []),
                                (cycle_at(59, 1), [], [(kill_cycle(30), 30, 0)]),
                                (None, [(31, 4)], [(kill_cycle(30), 30, 0)])):
        late = {} if raised is None else {raised: late_vector(0, 11)}
        chain = Chain().run({cycle_at(54): loser, cycle_at(58): killer}, 300, late=late)
        assert chain.sent_t0() == sent, raised
        assert chain.kills == kills, raised
        assert chain.filter.counters["fast_kills"] == 1, raised
        assert chain.filter.counters["reprieved"] == (raised is not None
                                                      and raised < cycle_at(59, 1)), raised


def test_two_losers_of_one_verdict_after_their_pick_point():
    # Both take a lane, SL1 sharer on port 0 and SL3 sharer on port 1.
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(30, 3, 5, 3, 4)
    killer = candidate(31, 5, 5, 1, 4)
    chain = Chain().run({80: first, 82: second, 116: killer}, 300)
    assert chain.kills == [(120, 30, 0), (120, 30, 1)]
    assert chain.sent_t0() == [(31, 5)]
    assert chain.filter.counters["fast_kills"] == 2
    assert chain.scheduler.counters["filter_cancels"] == 2


def test_fast_kills_around_a_deferred_kill():
    # A loser of stamp 29 has its deferred kill in lane 0, on the ports in
    # cycle 118. The verdict of cycle 116 beats two due entries of the same
    # stamp. One takes lane 1 beside the deferred kill, and the other waits
    # for the pick of cycle 117, so its kill comes after the handoff.
    entries = {78: candidate(29, 5, 5, 7, 10), 79: candidate(29, 3, 5, 7, 8),
               80: candidate(29, 3, 5, 1, 2), 82: candidate(29, 3, 5, 3, 4),
               114: candidate(30, 5, 5, 1, 4)}
    chain = Chain().run(entries, 300)
    assert chain.kills == [(118, 29, 1), (118, 29, 2), (120, 29, 3)]
    assert chain.sent_t0() == [(29, 5), (30, 5)]
    assert chain.filter.counters["fast_kills"] == 1
    assert chain.filter.counters["lanes_full"] == 1


def test_refit_word_is_accepted():
    fields = candidate(30, 4, 50, 1, 2, position=-1234, slope=-300)
    by_word = Chain().run({cycle_at(52): refit.pack_candidate(fields)}, 200)
    by_fields = Chain().run({cycle_at(52): fields}, 200)
    assert by_word.sent == by_fields.sent and len(by_word.sent) == 1


def test_expired_entry_does_not_duel():
    for gap, sent, expired in ((24, [(40, 5)], 1), (33, [(40, 5), (72, 3)], 2)):
        first = candidate(40, 5, 5, 1, 2)
        second = candidate(40 + gap - 1, 3, 5, 1, 8)
        chain = Chain().run({cycle_at(41): first, cycle_at(41 + gap): second}, 400)
        assert chain.sent_t0() == sent, gap
        assert chain.filter.counters["expired"] == expired, gap


def test_deadline_at_entry():
    for age, phase, entered in ((27, 0, 1), (27, 1, 0), (28, 0, 0), (10, 1, 1)):
        chain = Chain().run({cycle_at(40 + age, phase): candidate(40, 4, 5, 1, 2)}, 300)
        assert chain.filter.counters["entered"] == entered, (age, phase)
        assert chain.filter.counters["late_drops"] == 1 - entered
        assert len(chain.sent) == entered
        assert chain.scheduler.counters["late_drops"] == 0


def test_coord_item_packing_round_trip():
    rng = random.Random(9)
    for _ in range(200):
        item = dict(quality=rng.getrandbits(3), chamber=rng.getrandbits(1), t0=rng.getrandbits(15),
                    position=rng.randrange(-(1 << 17), 1 << 17),
                    slope=rng.randrange(-(1 << 12), 1 << 12), chi2=rng.getrandbits(12),
                    stamp=rng.getrandbits(6), ids=(rng.getrandbits(7), rng.getrandbits(7)),
                    uses=rng.getrandbits(2), cid=rng.getrandbits(5))
        word = cf.pack_coord_item(item)
        assert word >> cf.COORD_ITEM_BITS == 0
        assert cf.unpack_coord_item(word) == item
