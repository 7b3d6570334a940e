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


def late_vector(stream, ident):
    vector = [(0, 0), (0, 0)]
    vector[stream] = (1 << (ident & 0x1F), (ident >> 5) << (2 * (ident & 0x1F)))
    return tuple(vector)


def merge(*vectors):
    return tuple((sum(v[s][0] for v in vectors), sum(v[s][1] for v in vectors)) for s in (0, 1))


class Chain:
    """Chamber filter, global coordinates and scheduler of one phi group."""

    def __init__(self, group=0):
        self.table = LateKillTable()
        self.filter = ChamberFilter(group, self.table)
        self.coords = GlobalCoords("phi", group)
        self.scheduler = Scheduler(self.table, chamber_filter=self.filter)
        self.sent = []
        self.slots = {}

    def run(self, candidates, cycles, late=None):
        late = late or {}
        for cycle in range(cycles):
            self.table.update(cycle, late.get(cycle))
            out = self.filter.clock(cycle, candidate=candidates.get(cycle), kills=late.get(cycle))
            coords = self.coords.clock(cycle, item=out["item"])
            slot = self.scheduler.clock(cycle, item=coords["item"])
            if slot["slot_valid"]:
                # the slot handed off in BX b leaves the pins in BX b + 2
                self.slots[(cycle - 1) // 2 + 2] = slot["slot"]
                if slot["slot"]:
                    self.sent.append(formats.unpack_primitive(slot["slot"]))
        return self

    def sent_t0(self):
        return [(p["t0_bx"], p["quality"]) for p in self.sent]

    def pin(self, bx):
        """(t0 BX, quality) of the slot on the pins in ``bx``, None when empty."""
        word = self.slots[bx]
        if not word:
            return None
        fields = formats.unpack_primitive(word)
        return fields["t0_bx"], fields["quality"]


# DUELS

def test_segment_kept_only_in_best_candidate():
    first = candidate(30, 4, 50, 1, 2)
    second = candidate(31, 5, 60, 1, 3)
    chain = Chain().run({cycle_at(52): first, cycle_at(54): second}, 200)
    assert chain.sent_t0() == [(31, 5)]
    assert chain.filter.counters["entries_killed"] == 1
    assert chain.scheduler.counters["filter_cancels"] == 1


def test_worse_or_equal_newcomer_dies():
    for quality, chi2 in ((4, 10), (5, 60), (5, 61)):
        first = candidate(30, 5, 60, 1, 2)
        second = candidate(31, quality, chi2, 7, 2)
        chain = Chain().run({cycle_at(52): first, cycle_at(54): second}, 200)
        assert chain.sent_t0() == [(30, 5)], (quality, chi2)
        assert chain.filter.counters["killed_on_entry"] == 1
        assert chain.scheduler.counters["filter_cancels"] == 1


def test_lower_chi2_wins_at_equal_quality():
    first = candidate(30, 4, 60, 1, 2)
    second = candidate(31, 4, 59, 1, 9)
    chain = Chain().run({cycle_at(52): first, cycle_at(54): second}, 200)
    assert chain.sent_t0() == [(31, 4)]


def test_disjoint_candidates_both_survive():
    chain = Chain().run({cycle_at(52): candidate(30, 4, 60, 1, 2),
                         cycle_at(54): candidate(31, 5, 10, 3, 4)}, 200)
    assert chain.sent_t0() == [(30, 4), (31, 5)]
    assert chain.scheduler.counters["filter_cancels"] == 0


def test_back_to_back_candidates_see_each_other():
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(30, 5, 5, 4, 2)
    third = candidate(31, 4, 5, 1, 6)
    chain = Chain().run({100: first, 101: second, 102: third}, 300)
    # the third shares only SL1 with the first, which is already dead
    assert sorted(chain.sent_t0()) == [(30, 5), (31, 4)]
    assert chain.filter.losers == {0}


def test_one_loser_per_shared_segment():
    chain = Chain().run({100: candidate(30, 3, 5, 1, 2), 101: candidate(31, 3, 5, 3, 4),
                         102: candidate(32, 5, 5, 1, 4)}, 300)
    assert chain.filter.losers == {0, 1}
    assert chain.sent_t0() == [(32, 5)]
    assert chain.scheduler.counters["filter_cancels"] == 2


# REFERENCE: ONE CANDIDATE AT A TIME

def reference_survivors(entered, window=cf.WINDOW, expiry=32, delay=2):
    """entered: list of (cycle, item) in entry order. Returns the set of entry
    numbers that never lose a duel."""
    alive = set()
    for n, (cycle, item) in enumerate(entered):
        verdict = cycle + delay
        # the last phase 0 before the verdict cycle decides expiry
        last_phase0_bx = verdict // 2 if verdict % 2 else verdict // 2 - 1
        sharing = []
        for m in range(max(0, n - window), n):
            other = entered[m][1]
            if m not in alive or (last_phase0_bx - other["stamp"]) % 64 >= expiry:
                continue
            if other["ids"][0] == item["ids"][0] or other["ids"][1] == item["ids"][1]:
                sharing.append(m)
        if any(not cf.strictly_better(item, entered[m][1]) for m in sharing):
            continue
        alive -= set(sharing)
        alive.add(n)
    return alive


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
        entered = [(cycle, cf.candidate_item(c, n % 32))
                   for n, (cycle, c) in enumerate(sorted(candidates.items()))]
        assert chain.filter.counters["entered"] == len(entered)
        assert chain.filter.counters["reprieved"] == 0
        alive = reference_survivors(entered)
        assert chain.filter.losers == set(range(len(entered))) - alive, trial


# LATE KILLS, EXPIRY AND DEADLINES

def test_late_killed_entry_reprieves_its_loser():
    first = candidate(30, 5, 5, 1, 2)
    second = candidate(32, 4, 5, 1, 7)
    # the better entry's SL3 segment is late-killed before the duel
    chain = Chain().run({cycle_at(50): first, cycle_at(53): second}, 300,
                        late={cycle_at(51): late_vector(1, 2)})
    assert chain.sent_t0() == [(32, 4)]
    # the late-killed entry takes no part in the replay, so the second never loses
    assert chain.filter.counters["killed_on_entry"] == 0
    assert chain.filter.counters["reprieved"] == 0
    assert chain.scheduler.counters["late_cancels"] == 1
    assert chain.scheduler.counters["filter_cancels"] == 0


def test_late_kill_at_entry():
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(31, 5, 5, 1, 3)
    # A kill raised before the entry cycle refuses the second candidate. One
    # raised in the entry cycle lets it enter, but it takes no part in the
    # replay, so the first never loses.
    for raised, entry_kills, reprieved in ((109, 1, 0), (110, 0, 0)):
        chain = Chain().run({cycle_at(50): first, 110: second}, 300,
                            late={raised: late_vector(1, 3)})
        assert chain.sent_t0() == [(30, 3)], raised
        assert chain.filter.counters["entry_late_kills"] == entry_kills, raised
        assert chain.filter.counters["reprieved"] == reprieved, raised
        assert chain.scheduler.counters["filter_cancels"] == 0, raised


def test_killer_late_killed_after_the_reading():
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(31, 5, 5, 1, 3)
    # The loser's handoff reading is in phase 1 of BX 59, cycle 119, on the
    # records written up to cycle 118.
    for raised, sent in ((106, [(30, 3)]), (118, [(30, 3)]), (119, []), (None, [(31, 5)])):
        late = {} if raised is None else {raised: late_vector(1, 3)}
        chain = Chain().run({100: first, 102: second}, 300, late=late)
        assert chain.sent_t0() == sent, raised
        assert chain.filter.counters["entries_killed"] == 1
        assert chain.scheduler.counters["filter_cancels"] == (raised is None or raised >= 119)
        # the second's own slot, one BX later, is cancelled after the first's has left
        lost = chain.filter.counters["revived_after_handoff"]
        assert lost == (1 if raised == 119 else 0), raised


def test_killed_shared_segment_cancels_both():
    # A late kill of the segment that both share cancels both items.
    first = candidate(30, 3, 5, 1, 2)
    second = candidate(31, 5, 5, 1, 3)
    chain = Chain().run({100: first, 102: second}, 300, late={110: late_vector(0, 1)})
    assert chain.sent_t0() == []
    assert chain.scheduler.counters["late_cancels"] == 2
    assert chain.scheduler.counters["filter_cancels"] == 0


def test_loser_of_two_sharers_needs_both_late_killed():
    sl1_sharer = candidate(29, 5, 5, 1, 2)
    sl3_sharer = candidate(30, 5, 5, 3, 4)
    loser = candidate(31, 3, 5, 1, 4)
    entries = {100: sl1_sharer, 102: sl3_sharer, 104: loser}
    one = late_vector(1, 2)
    both = merge(late_vector(0, 3), one)
    for late, sent, reprieved in (({}, [(29, 5), (30, 5)], 0), ({110: one}, [(30, 5)], 0),
                                  ({110: both}, [(31, 3)], 1)):
        chain = Chain().run(entries, 300, late=late)
        assert chain.sent_t0() == sent
        assert chain.filter.counters["killed_on_entry"] == 1
        assert chain.filter.counters["reprieved"] == reprieved


def test_two_better_sharers_of_one_segment_both_late_killed():
    # L loses to K1 and then K2 beats K1, all on the SL1 segment. With both
    # killers late-killed L comes out, with one of them the other does.
    entries = {cycle_at(53): candidate(30, 3, 5, 1, 2), cycle_at(54): candidate(30, 4, 5, 1, 3),
               cycle_at(55): candidate(30, 5, 5, 1, 4)}
    for late, sent in (({cycle_at(57): merge(late_vector(1, 3), late_vector(1, 4))}, [(30, 3)]),
                       ({cycle_at(57): late_vector(1, 4)}, [(30, 4)]),
                       ({cycle_at(57): late_vector(1, 3)}, [(30, 5)]), ({}, [(30, 5)])):
        chain = Chain().run(entries, 300, late=late)
        assert chain.sent_t0() == sent, late
        assert chain.filter.counters["reprieved"] == (sent != [(30, 5)]), late


# FAULTS OF THE KILL LANES

def test_three_losers_of_one_stamp_beaten_by_newer_killers():
    # L1, L2 and L3 (six hits, stamp s) lose at s + 26 to s + 28 to K1, K2
    # and K3 (seven hits, stamp s + 1), each sharing one segment with one
    # loser. Each loser is better than the one before, so the scheduler
    # holds L2 and L3. The slot of stamp s leaves empty and the best killer
    # has its own.
    s = 30
    entries = {cycle_at(s + 23): candidate(s, 3, 7, 1, 2), cycle_at(s + 24): candidate(s, 3, 6, 3, 4),
               cycle_at(s + 25): candidate(s, 3, 5, 5, 6),
               cycle_at(s + 26): candidate(s + 1, 4, 7, 1, 12),
               cycle_at(s + 27): candidate(s + 1, 4, 6, 13, 4),
               cycle_at(s + 28): candidate(s + 1, 4, 3, 5, 16)}
    chain = Chain().run(entries, 300)
    assert chain.pin(s + 32) is None
    assert chain.pin(s + 33) == (s + 1, 4)
    assert chain.filter.losers == {0, 1, 2}
    assert chain.scheduler.counters["filter_cancels"] == 2


def test_three_losers_of_one_stamp_beaten_by_older_killers():
    # K1, L1, K2, L2, K3, L3 enter at s + 22 to s + 27, the killers with
    # stamp s - 1 and the losers with stamp s, each better than the one before.
    s = 30
    entries = {}
    for n in range(3):
        entries[cycle_at(s + 22 + 2 * n)] = candidate(s - 1, 4, 5 + n, 1 + 2 * n, 20 + n)
        entries[cycle_at(s + 23 + 2 * n)] = candidate(s, 3, 7 - n, 1 + 2 * n, 30 + n)
    chain = Chain().run(entries, 300)
    assert chain.pin(s + 32) is None
    assert chain.pin(s + 31) == (s - 1, 4)
    assert chain.filter.losers == {1, 3, 5}


def test_third_and_fourth_loser_of_one_stamp():
    # Four losers of stamp s, each better than the one before, so the
    # scheduler holds the last two. Their killers (stamp s - 1) enter ahead.
    s = 30
    entries = {}
    for n in range(4):
        entries[cycle_at(s + 19 + 2 * n)] = candidate(s - 1, 5, 1 + n, 1 + n, 20 + n)
        entries[cycle_at(s + 20 + 2 * n)] = candidate(s, 3, 20 - n, 1 + n, 30 + n)
    chain = Chain().run(entries, 300)
    assert chain.pin(s + 32) is None
    assert chain.pin(s + 31) == (s - 1, 5)
    assert chain.filter.losers == {1, 3, 5, 7}
    assert chain.scheduler.counters["filter_cancels"] == 2
    assert chain.scheduler.counters["slot_drops"] == 2 + 3


def test_loser_beaten_in_the_last_verdict_before_the_reading():
    # L1 and L2 (stamp s) lose at s + 25 and s + 26, and L3, the best of
    # them, is beaten at phase 0 of s + 29, the last verdict that counts for
    # the reading.
    s = 30
    entries = {cycle_at(s + 21): candidate(s, 3, 7, 1, 2), cycle_at(s + 22): candidate(s, 3, 6, 3, 4),
               cycle_at(s + 23): candidate(s, 3, 5, 5, 6),
               cycle_at(s + 24): candidate(s + 1, 4, 9, 1, 12),
               cycle_at(s + 25): candidate(s + 1, 4, 8, 13, 4),
               cycle_at(s + 28): candidate(s + 1, 5, 5, 5, 16)}
    chain = Chain().run(entries, 300)
    assert chain.pin(s + 32) is None
    assert chain.pin(s + 33) == (s + 1, 5)
    assert chain.filter.losers == {0, 1, 2}


def test_loser_of_two_killers_stays_dead_when_one_is_late_killed():
    # K1 (stamp s - 1, SL1 a, SL3 c) and K2 (stamp s + 1, SL1 d, SL3 b) both
    # beat L (stamp s, SL1 a, SL3 b), in two entry orders. A late kill of c
    # or d at phase 0 of s + 27 cancels one killer, and L stays dead.
    s, a, b, c, d = 30, 1, 2, 3, 4
    k1 = candidate(s - 1, 4, 5, a, c)
    k2 = candidate(s + 1, 4, 5, d, b)
    loser = candidate(s, 3, 5, a, b)
    orders = ({cycle_at(s + 22): k1, cycle_at(s + 24): k2, cycle_at(s + 25): loser},
              {cycle_at(s + 23): loser, cycle_at(s + 24): k1, cycle_at(s + 25): k2})
    for entries in orders:
        for stream, ident, gone, live in ((1, c, s + 31, (s + 33, s + 1)),
                                          (0, d, s + 33, (s + 31, s - 1))):
            chain = Chain().run(entries, 300, late={cycle_at(s + 27): late_vector(stream, ident)})
            assert chain.pin(s + 32) is None, (stream, ident)
            assert chain.pin(gone) is None, (stream, ident)
            assert chain.pin(live[0]) == (live[1], 4), (stream, ident)
            assert chain.filter.counters["reprieved"] == 0


def test_loser_beaten_in_the_reading_cycle_is_sent():
    # A verdict in phase 1 of BX s + 29, which the refit never gives, comes
    # after the reading, and the loser keeps its slot.
    s = 30
    loser = candidate(s, 3, 5, 1, 2)
    for entry, sent in ((cycle_at(s + 28, 0), []), (cycle_at(s + 28, 1), [(s, 3)])):
        killer = candidate(s + 2, 4, 5, 1, 9)
        chain = Chain().run({cycle_at(s + 20): loser, entry: killer}, 300)
        assert [t for t in chain.sent_t0() if t[0] == s] == sent, entry
        assert chain.scheduler.counters["filter_kill_misses"] == len(sent), entry


def test_refit_word_is_accepted():
    fields = candidate(30, 4, 50, 1, 2, position=-1234, slope=-300)
    by_word = Chain().run({cycle_at(52): refit.pack_candidate(fields)}, 200)
    by_fields = Chain().run({cycle_at(52): fields}, 200)
    assert by_word.sent == by_fields.sent and len(by_word.sent) == 1


def test_expired_entry_does_not_duel():
    for gap, sent, expired in ((24, [(40, 5)], 2), (33, [(40, 5), (72, 3)], 2)):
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
