import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from dttp import formats, scheduler  # noqa: E402
from dttp.scheduler import LateKillTable, Scheduler  # noqa: E402


def item(stamp, quality, chi2, ids=(1, 2), uses=3, cid=0, position=0):
    slot = formats.pack_primitive(quality, 0, stamp, 3, position, 0)
    return dict(slot=slot, chi2=chi2, stamp=stamp & 0x3F, ids=ids, uses=uses, cid=cid)


def cycle_at(bx, phase, bx_at_release=0):
    return 2 * (bx - bx_at_release) + phase


class Losers:
    """Stands in for the chamber filter: ``losers`` maps a cid to the first cycle
    from whose reading on it is dead."""

    def __init__(self, losers):
        self.losers = losers
        self.readings = []

    def named_cid(self, cycle, cid):
        return False

    def dead(self, cycle, cid, handoff=False):
        self.readings.append((cycle, cid, handoff))
        return cid in self.losers and cycle >= self.losers[cid]


def new_scheduler(bx_at_release=0, losers=None):
    return Scheduler(LateKillTable(bx_at_release), bx_at_release=bx_at_release,
                     chamber_filter=None if losers is None else Losers(losers))


def run(unit, inputs, cycles, late=None):
    """Clock the scheduler; inputs and late kills are dicts keyed by cycle."""
    sent = []
    for cycle in range(cycles):
        unit.kill_table.update(cycle, (late or {}).get(cycle))
        out = unit.clock(cycle, item=inputs.get(cycle))
        if out["slot_valid"]:
            sent.append((cycle, out["slot_bx"], out["slot"]))
    return sent


def late_vector(stream, ident):
    vector = [None, None]
    vector[stream] = (1 << (ident & 0x1F), (ident >> 5) << (2 * (ident & 0x1F)))
    return tuple(vector)


# FIXED LATENCY

def test_exact_32_bx_hold_for_random_stamps():
    rng = random.Random(11)
    release = rng.randrange(4096)
    unit = new_scheduler(release)
    inputs = {}
    expected = {}
    for n in range(300):
        stamp_bx = release + 10 + n
        cycle = None
        while cycle is None or cycle in inputs:
            cycle = cycle_at(stamp_bx + rng.randrange(0, 30), rng.randrange(2), release)
        entry = item(stamp_bx, rng.randrange(1, 6), rng.randrange(4096), position=n)
        inputs[cycle] = entry
        expected[entry["slot"]] = stamp_bx & 0x3F
    sent = run(unit, inputs, cycle_at(release + 1000, 0, release))
    shown = {slot: (cycle, slot_bx) for cycle, slot_bx, slot in sent if slot}
    assert len(shown) == 300
    for slot, stamp in expected.items():
        cycle, slot_bx = shown[slot]
        bx = (cycle // 2 + release) & 0xFFF
        assert cycle % 2 == 1
        assert (bx - stamp) & 0x3F == scheduler.HANDOFF_BX
        assert (slot_bx - stamp) & 0x3F == formats.LATENCY_BX
    assert unit.counters["sent"] == 300 and unit.counters["late_drops"] == 0


def test_every_bx_gets_a_slot_word():
    unit = new_scheduler()
    sent = run(unit, {}, 200)
    assert [cycle for cycle, _, _ in sent] == list(range(1, 200, 2))
    assert all(slot == 0 for _, _, slot in sent)
    assert [slot_bx for _, slot_bx, _ in sent] == [(bx + 2) & 0x3F for bx in range(100)]


def test_deadline_is_phase_one_of_bx_29():
    for age, phase, accepted in ((29, 1, True), (30, 0, False), (31, 1, False), (0, 0, True)):
        unit = new_scheduler()
        stamp = 20
        run(unit, {cycle_at(stamp + age, phase): item(stamp, 3, 10)}, 200)
        assert unit.counters["sent"] == (1 if accepted else 0), (age, phase)
        assert unit.counters["late_drops"] == (0 if accepted else 1), (age, phase)


# BEST OF SLOT

def test_best_of_slot_and_drop_count():
    rng = random.Random(5)
    for trial in range(50):
        stamp = rng.randrange(64)
        count = rng.randrange(1, 8)
        candidates = [item(stamp, rng.randrange(1, 6), rng.randrange(0, 40), position=k)
                      for k in range(count)]
        order = list(range(count))
        rng.shuffle(order)
        inputs = {cycle_at(stamp + 64 + 10, 0) + k: candidates[i] for k, i in enumerate(order)}
        unit = new_scheduler()
        sent = run(unit, inputs, cycle_at(stamp + 64 + 40, 0))
        slots = [slot for _, _, slot in sent if slot]
        best = None
        for i in order:
            entry = candidates[i]
            if best is None or scheduler.better(entry, best):
                best = entry
        top = max(formats.unpack_primitive(c["slot"])["quality"] for c in candidates)
        low = min(c["chi2"] for c in candidates
                  if formats.unpack_primitive(c["slot"])["quality"] == top)
        assert slots == [best["slot"]]
        assert formats.unpack_primitive(best["slot"])["quality"] == top
        assert best["chi2"] == low
        assert unit.counters["slot_drops"] == count - 1


def test_tie_keeps_earlier_arrival():
    first = item(7, 4, 12, position=1)
    second = item(7, 4, 12, position=2)
    unit = new_scheduler()
    sent = run(unit, {cycle_at(7 + 64 + 20, 0): first, cycle_at(7 + 64 + 20, 1): second}, 300)
    assert [slot for _, _, slot in sent if slot] == [first["slot"]]


# KILLS

def test_late_kill_cancels_held_primitive():
    held = item(10, 5, 30, ids=(37, 90))
    arrive = cycle_at(10 + 20, 0)
    unit = new_scheduler()
    sent = run(unit, {arrive: held}, 200, late={arrive + 5: late_vector(1, 90)})
    assert not any(slot for _, _, slot in sent)
    assert unit.counters["late_cancels"] == 1 and unit.counters["sent"] == 0


def test_late_kill_needs_generation_and_stream():
    held = item(10, 5, 30, ids=(37, 90))
    arrive = cycle_at(10 + 20, 0)
    for late in (late_vector(1, 90 ^ 0x20), late_vector(0, 90), late_vector(1, 91)):
        unit = new_scheduler()
        sent = run(unit, {arrive: held}, 200, late={arrive + 5: late})
        assert [slot for _, _, slot in sent if slot] == [held["slot"]]
        assert unit.counters["late_cancels"] == 0


def test_late_kill_on_unused_stream_is_ignored():
    theta = item(10, 2, 30, ids=(0, 90), uses=2)
    unit = new_scheduler()
    sent = run(unit, {cycle_at(30, 0): theta}, 200, late={cycle_at(32, 0): late_vector(0, 0)})
    assert [slot for _, _, slot in sent if slot] == [theta["slot"]]


def test_kill_after_send_is_a_miss():
    held = item(10, 5, 30, ids=(37, 90))
    handoff = cycle_at(10 + scheduler.HANDOFF_BX, 0)
    for delay, miss in ((0, 0), (1, 1), (2 * scheduler.SENT_HOLD_BX + 1, 1),
                        (2 * scheduler.SENT_HOLD_BX + 2, 0)):
        unit = new_scheduler()
        # a vector raised in cycle k is recorded at the end of k, and the handoff
        # and the last look ask the table one cycle ahead, so it acts on them from k + 2
        sent = run(unit, {cycle_at(30, 0): held}, 300, late={handoff + delay - 2: late_vector(0, 37)})
        assert unit.counters["late_kill_misses"] == miss, delay
        assert unit.counters["late_cancels"] == 1 - (1 if delay >= 1 else 0), delay
        assert bool([slot for _, _, slot in sent if slot]) == (delay >= 1), delay


# RUNNER-UP

def test_live_item_beats_holder_killed_before_it_arrives():
    better_one = item(10, 4, 5, ids=(37, 90), uses=1, position=1)
    worse_one = item(10, 3, 5, ids=(38, 91), uses=2, position=2)
    held_at = cycle_at(10 + 16, 0)
    unit = new_scheduler()
    sent = run(unit, {held_at: better_one, held_at + 14: worse_one}, 200,
               late={held_at + 8: late_vector(0, 37)})
    assert [(cycle, slot) for cycle, _, slot in sent if slot] \
        == [(cycle_at(10 + scheduler.HANDOFF_BX, 1), worse_one["slot"])]
    assert unit.counters["late_cancels"] == 1 and unit.counters["slot_drops"] == 0
    assert unit.counters["sent"] == 1


def test_live_item_follows_holder_killed_after_it_arrives():
    worse_one = item(10, 3, 5, ids=(38, 91), uses=2, position=2)
    better_one = item(10, 4, 5, ids=(37, 90), uses=1, position=1)
    first = cycle_at(10 + 16, 0)
    for kill_at in (first + 6, cycle_at(10 + scheduler.HANDOFF_BX, 0) - 2):
        unit = new_scheduler()
        sent = run(unit, {first: worse_one, first + 3: better_one}, 200,
                   late={kill_at: late_vector(0, 37)})
        assert [slot for _, _, slot in sent if slot] == [worse_one["slot"]], kill_at
        assert unit.counters["late_cancels"] == 1 and unit.counters["slot_drops"] == 0


def test_kill_one_cycle_too_late_for_the_handoff_is_a_miss():
    worse_one = item(10, 3, 5, ids=(38, 91), uses=2, position=2)
    better_one = item(10, 4, 5, ids=(37, 90), uses=1, position=1)
    first = cycle_at(10 + 16, 0)
    unit = new_scheduler()
    sent = run(unit, {first: worse_one, first + 3: better_one}, 200,
               late={cycle_at(10 + scheduler.HANDOFF_BX, 0) - 1: late_vector(0, 37)})
    assert [slot for _, _, slot in sent if slot] == [better_one["slot"]]
    assert unit.counters["late_kill_misses"] == 1 and unit.counters["slot_drops"] == 1


def test_runner_up_killed_leaves_holder():
    better_one = item(10, 4, 5, ids=(37, 90), uses=1, position=1)
    worse_one = item(10, 3, 5, ids=(38, 91), uses=2, position=2)
    first = cycle_at(10 + 16, 0)
    unit = new_scheduler()
    sent = run(unit, {first: better_one, first + 3: worse_one}, 200,
               late={first + 6: late_vector(1, 91)})
    assert [slot for _, _, slot in sent if slot] == [better_one["slot"]]
    assert unit.counters["late_cancels"] == 1 and unit.counters["slot_drops"] == 0


def test_dead_holder_gives_its_slot_to_the_runner_up():
    # The filter is read in phase 1 of BX s + 29 about both held items, and a
    # dead one is cancelled at the handoff one cycle later.
    better_one = item(12, 4, 30, cid=9, position=1)
    worse_one = item(12, 3, 30, cid=10, position=2)
    first = cycle_at(12 + 16, 0)
    reading = cycle_at(12 + 29, 1)
    for dead_from, sent_item, cancels in ((first, worse_one, 1), (reading, worse_one, 1),
                                          (reading + 1, better_one, 0)):
        unit = new_scheduler(losers={9: dead_from})
        sent = run(unit, {first: better_one, first + 1: worse_one}, 300)
        assert [slot for _, _, slot in sent if slot] == [sent_item["slot"]], dead_from
        assert unit.counters["filter_cancels"] == cancels, dead_from
        assert unit.counters["slot_drops"] == 1 - cancels, dead_from
        handoff = [(c, cid) for c, cid, h in unit.chamber_filter.readings if h]
        assert handoff == [(reading, 9), (reading, 10)]


def test_dead_items_leave_an_empty_slot():
    held = [item(12, 4, 30, cid=9, position=1), item(12, 3, 30, cid=10, position=2)]
    first = cycle_at(12 + 20, 0)
    unit = new_scheduler(losers={9: 0, 10: 0})
    sent = run(unit, {first: held[0], first + 1: held[1]}, 300)
    assert not any(slot for _, _, slot in sent)
    assert unit.counters["filter_cancels"] == 2 and unit.counters["empty_slots"] > 0


def test_item_written_in_the_last_input_cycle_is_read():
    last = cycle_at(12 + 29, 1)
    for dead in (False, True):
        unit = new_scheduler(losers={9: 0} if dead else {})
        sent = run(unit, {last: item(12, 4, 30, cid=9)}, 300)
        assert bool([slot for _, _, slot in sent if slot]) != dead, dead
        assert unit.counters["filter_cancels"] == dead


def test_dead_sent_item_is_a_miss_at_its_last_look():
    # The last look in phase 1 of BX s + 38 reads the filter in phase 0.
    held = item(12, 4, 30, cid=9)
    first = cycle_at(12 + 20, 0)
    for dead_from, misses in ((cycle_at(12 + 38, 0), 1), (cycle_at(12 + 38, 1), 0)):
        unit = new_scheduler(losers={9: dead_from})
        sent = run(unit, {first: held}, 300)
        assert [slot for _, _, slot in sent if slot] == [held["slot"]]
        assert unit.counters["filter_kill_misses"] == misses, dead_from
        assert unit.counters["filter_cancels"] == 0


def test_third_item_lost_when_both_kept_items_die():
    items = [item(10, 5, 5, ids=(37, 90), uses=1, position=1),
             item(10, 4, 5, ids=(38, 91), uses=1, position=2),
             item(10, 3, 5, ids=(39, 92), uses=1, position=3)]
    first = cycle_at(10 + 16, 0)
    late = {first + 8: late_vector(0, 37), first + 9: late_vector(0, 38)}
    unit = new_scheduler()
    sent = run(unit, {first: items[0], first + 2: items[1], first + 4: items[2]}, 200, late=late)
    assert not any(slot for _, _, slot in sent)
    assert unit.counters["slot_drops"] == 1 and unit.counters["late_cancels"] == 2
    assert unit.counters["crowded_losses"] == 1
    # a kept item that the table names when the next item arrives frees its bank
    unit = new_scheduler()
    late = {first + 1: late_vector(0, 37), first + 9: late_vector(0, 38)}
    sent = run(unit, {first: items[0], first + 2: items[1], first + 4: items[2]}, 200, late=late)
    assert [slot for _, _, slot in sent if slot] == [items[2]["slot"]]
    assert unit.counters["crowded_losses"] == 0 and unit.counters["slot_drops"] == 0
    assert unit.counters["late_cancels"] == 2
    # one kill leaves the better survivor
    unit = new_scheduler()
    sent = run(unit, {first: items[0], first + 2: items[1], first + 4: items[2]}, 200,
               late={first + 8: late_vector(0, 37)})
    assert [slot for _, _, slot in sent if slot] == [items[1]["slot"]]
    assert unit.counters["crowded_losses"] == 0 and unit.counters["slot_drops"] == 1
    assert unit.counters["late_cancels"] == 1


def test_third_item_takes_the_bank_of_a_named_item():
    # Both kept items are named by the table before the third arrives, in
    # either bank and from the cycle before its input on.
    for kill_gap in (1, 2, 5):
        for order in ((0, 1), (1, 0)):
            items = [item(10, 5, 5, ids=(37, 90), uses=1, position=1),
                     item(10, 4, 5, ids=(38, 91), uses=2, position=2),
                     item(10, 2, 5, ids=(39, 92), uses=1, position=3)]
            first = cycle_at(10 + 16, 0)
            arrival = first + 4
            kills = (late_vector(0, 37), late_vector(1, 91))
            late = {arrival - kill_gap - 1: kills[order[0]], arrival - kill_gap: kills[order[1]]}
            unit = new_scheduler()
            sent = run(unit, {first: items[0], first + 2: items[1], arrival: items[2]}, 200,
                       late=late)
            assert [(slot_bx, slot) for _, slot_bx, slot in sent if slot] == \
                [((10 + 32) & 0x3F, items[2]["slot"])]
            assert unit.counters["late_cancels"] == 2
            assert unit.counters["slot_drops"] == 0 and unit.counters["crowded_losses"] == 0


def test_third_item_beside_one_named_item_keeps_the_live_one():
    # The best item is named; the third is worse than the runner-up and
    # takes the named item's bank, and the runner-up is sent.
    items = [item(10, 5, 5, ids=(37, 90), uses=1, position=1),
             item(10, 4, 5, ids=(38, 91), uses=1, position=2),
             item(10, 3, 5, ids=(39, 92), uses=1, position=3)]
    first = cycle_at(10 + 16, 0)
    unit = new_scheduler()
    sent = run(unit, {first: items[0], first + 2: items[1], first + 4: items[2]}, 200,
               late={first + 3: late_vector(0, 37)})
    assert [slot for _, _, slot in sent if slot] == [items[1]["slot"]]
    assert unit.counters["slot_drops"] == 1 and unit.counters["late_cancels"] == 1
    # and the third comes out when the runner-up is named later as well
    unit = new_scheduler()
    sent = run(unit, {first: items[0], first + 2: items[1], first + 4: items[2]}, 200,
               late={first + 3: late_vector(0, 37), first + 9: late_vector(0, 38)})
    assert [slot for _, _, slot in sent if slot] == [items[2]["slot"]]


def test_killed_input_is_not_written():
    entry = item(12, 4, 30, ids=(3, 4))
    arrive = cycle_at(12 + 20, 1)
    unit = new_scheduler()
    sent = run(unit, {arrive: entry}, 200, late={arrive - 1: late_vector(1, 4)})
    assert not any(slot for _, _, slot in sent)
    assert unit.counters["late_cancels"] == 1


def test_primitive_item_packing_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        entry = dict(slot=rng.getrandbits(40), chi2=rng.getrandbits(12), stamp=rng.getrandbits(6),
                     ids=(rng.getrandbits(7), rng.getrandbits(7)), uses=rng.getrandbits(2),
                     cid=rng.getrandbits(5))
        word = scheduler.pack_primitive_item(entry)
        assert word >> scheduler.PRIMITIVE_ITEM_BITS == 0
        assert scheduler.unpack_primitive_item(word) == entry


def test_kill_table_timing_and_memory():
    table = LateKillTable(bx_at_release=100)
    table.update(10, late_vector(1, 0x45))
    assert not table.killed(10, 1, 0x45)
    assert table.killed(11, 1, 0x45)
    assert not table.killed(11, 1, 0x05) and not table.killed(11, 0, 0x45)
    assert table.killed(10 + 2 * scheduler.KILL_MEMORY_BX - 1, 1, 0x45)
    assert not table.killed(10 + 2 * scheduler.KILL_MEMORY_BX + 1, 1, 0x45)
    assert not table.killed(10 + 2 * 64 + 1, 1, 0x45)

    table.update(20, late_vector(1, 0x25))
    assert table.killed(20, 1, 0x45) and not table.killed(20, 1, 0x25)
    assert table.killed(21, 1, 0x25) and not table.killed(21, 1, 0x45)
    assert table.counters["overwrites"] == 1 and table.counters["recorded"] == 2
