"""Output scheduler: holds primitives until their slot, 32 BX after the stamp."""

from .core import Unit, bx_of, phase_of, field
from .formats import LATENCY_BX

TABLE_ENTRIES = 32
HANDOFF_BX = LATENCY_BX - 2         # slot of stamp s is handed to the framer in core BX s + 30
LAST_ARRIVAL = 2 * (HANDOFF_BX - 1) + 1   # latest input cycle, counted from phase 0 of BX s
SENT_HOLD_BX = 8                    # a sent entry is checked for a late kill this long after
KILL_MEMORY_BX = 48                 # a late-kill record names its segment this long

EMPTY, HELD, SENT = 0, 1, 2


# DEADLINES

def age_cycles(cycle, stamp, bx_at_release=0):
    """Core cycles since phase 0 of the stamp's BX, modulo 128."""
    return (2 * (bx_of(cycle, bx_at_release) - stamp) + phase_of(cycle)) & 0x7F


def in_time(cycle, stamp, latency, bx_at_release=0):
    """True when an item that leaves a unit in ``latency`` cycles reaches the scheduler in time."""
    return age_cycles(cycle, stamp, bx_at_release) + latency <= LAST_ARRIVAL


class LateKillTable:
    """Late kills of the group's two ghost filters, one record per stream and
    ghost-filter slot. The vectors raised in cycle k are recorded at the end of
    cycle k, so queries answer for kills raised up to the previous cycle. The
    counters count a stream once per cycle, however many bits its vector has,
    and a kill of a slot whose record is still set counts as an overwrite."""

    def __init__(self, bx_at_release=0):
        self.bx_at_release = bx_at_release
        self.records = [[[] for _ in range(32)] for _ in range(2)]
        self.counters = dict(recorded=0, overwrites=0)

    def update(self, cycle, late_kills):
        if late_kills is None:
            return
        bx = bx_of(cycle, self.bx_at_release)
        for stream in (0, 1):
            if late_kills[stream] is None:
                continue
            mask, gen = late_kills[stream]
            overwrite = False
            for slot in range(32):
                if not (mask >> slot) & 1:
                    continue
                history = self.records[stream][slot]
                new_gen = (gen >> (2 * slot)) & 3
                overwrite |= self._fresh(history, cycle) is not None
                history.append((cycle, bx & 0x3F, new_gen))
                del history[:-2]
            self.counters["recorded"] += 1 if mask else 0
            self.counters["overwrites"] += 1 if overwrite else 0

    def _fresh(self, history, cycle):
        """Latest record written before ``cycle``, unless it has aged out. The RTL
        clears a record's set bit when it reaches KILL_MEMORY_BX, so it never wraps."""
        for written, record_bx, gen in reversed(history):
            if written < cycle:
                if cycle // 2 - written // 2 < KILL_MEMORY_BX:
                    return written, record_bx, gen
                return None
        return None

    def killed(self, cycle, stream, ident):
        record = self._fresh(self.records[stream][ident & 0x1F], cycle)
        return record is not None and record[2] == ident >> 5

    def item_killed(self, cycle, item):
        return any((item["uses"] >> stream) & 1 and self.killed(cycle, stream, item["ids"][stream])
                   for stream in (0, 1))


# ORDER

def quality_of(slot):
    return field(slot, 37, 3)


def better(challenger, holder):
    """Higher quality, then lower chi2; a tie keeps the holder."""
    q_new, q_old = quality_of(challenger["slot"]), quality_of(holder["slot"])
    if q_new != q_old:
        return q_new > q_old
    return challenger["chi2"] < holder["chi2"]


# PRIMITIVE ITEM (global coordinates to scheduler)

PRIMITIVE_ITEM_FIELDS = (("slot", 0, 40), ("chi2", 40, 12), ("stamp", 52, 6), ("id0", 58, 7),
                         ("id1", 65, 7), ("uses", 72, 2), ("cid", 74, 5))
PRIMITIVE_ITEM_BITS = 79


def pack_primitive_item(item):
    values = dict(item, id0=item["ids"][0], id1=item["ids"][1])
    word = 0
    for name, low, width in PRIMITIVE_ITEM_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def unpack_primitive_item(word):
    out = {name: field(word, low, width) for name, low, width in PRIMITIVE_ITEM_FIELDS}
    out["ids"] = (out.pop("id0"), out.pop("id1"))
    return out


class Scheduler(Unit):
    """One per output group. Accepts one primitive item per core cycle.

    Each entry keeps up to two items for its slot in two banks, and ``best``
    names the bank of the better one while both are held. The runner-up is
    sent when the best item is cancelled at its handoff. In phi the chamber
    filter is read about both items before the handoff and the last look."""

    def __init__(self, kill_table, bx_at_release=0, chamber_filter=None):
        self.kill_table = kill_table
        self.bx_at_release = bx_at_release
        self.chamber_filter = chamber_filter
        self.entries = [dict(banks=[None, None], best=0, crowded=False)
                        for _ in range(TABLE_ENTRIES)]
        self.look_dead = [False, False]     # filter reading of the previous cycle, by bank
        self.output = dict(slot_valid=0, slot=0, slot_bx=0)
        self.counters = dict(received=0, late_drops=0, slot_drops=0, filter_cancels=0,
                             late_cancels=0, sent=0, empty_slots=0, filter_kill_misses=0,
                             late_kill_misses=0, crowded_losses=0)

    def _killed(self, cycle, item):
        """A late kill raised before ``cycle`` names the item. In phi the chamber
        filter answers by the item's cid, elsewhere the table by its ids."""
        if self.chamber_filter is not None:
            return self.chamber_filter.named_cid(cycle, item["cid"])
        return self.kill_table.item_killed(cycle, item)

    def _filter_dead(self, cycle, item):
        """In phi, the chamber filter read the item dead in the previous cycle."""
        return self.chamber_filter is not None and self.chamber_filter.dead(cycle - 1, item["cid"])

    def _read_filter(self, cycle, bx, phase):
        """Filter reading for the handoff or last look of the next cycle."""
        self.look_dead = [False, False]
        if self.chamber_filter is None:
            return
        if phase:
            entry, state = (bx + 1 - HANDOFF_BX) % TABLE_ENTRIES, HELD
        else:
            entry, state = (bx - HANDOFF_BX - SENT_HOLD_BX) % TABLE_ENTRIES, SENT
        for b, held in enumerate(self.entries[entry]["banks"]):
            if held is not None:
                # the filter's own counters follow the readings that decide a handoff
                deciding = held["state"] == state == HELD and not self._killed(cycle, held)
                self.look_dead[b] = self.chamber_filter.dead(cycle, held["cid"], handoff=deciding)

    def clock(self, cycle, item=None):
        outputs = self.output
        self.output = dict(slot_valid=0, slot=0, slot_bx=0)
        bx = bx_of(cycle, self.bx_at_release)
        phase = phase_of(cycle)
        late_killed = lambda entry: self._killed(cycle, entry)
        # The handoff and the last look ask the table and the filter one cycle
        # ahead, so they see the records as they stood in the previous cycle.
        look_killed = lambda entry: self._killed(cycle - 1, entry)
        look_dead = self.look_dead

        if item is not None:
            self.counters["received"] += 1
            if late_killed(item):
                self.counters["late_cancels"] += 1
                item = None

        # handoff to the framer: the best held item that no kill names
        if phase == 0:
            entry = self.entries[(bx - HANDOFF_BX) % TABLE_ENTRIES]
            banks = entry["banks"]
            held = [banks[b] is not None and banks[b]["state"] == HELD for b in (0, 1)]
            late = [held[b] and look_killed(banks[b]) for b in (0, 1)]
            dead = [held[b] and not late[b] and look_dead[b] for b in (0, 1)]
            for b in (0, 1):
                if held[b]:
                    assert banks[b]["stamp"] == (bx - HANDOFF_BX) & 0x3F
            order = (entry["best"], 1 - entry["best"])
            chosen = next((b for b in order if held[b] and not late[b] and not dead[b]), None)
            slot = 0
            for b in (0, 1):
                if held[b] and b != chosen:
                    self.counters["late_cancels" if late[b] else
                                  "filter_cancels" if dead[b] else "slot_drops"] += 1
                    banks[b] = None
            if chosen is not None:
                slot = banks[chosen]["slot"]
                banks[chosen] = dict(banks[chosen], state=SENT)
                self.counters["sent"] += 1
            elif entry["crowded"]:
                self.counters["crowded_losses"] += 1
            if not slot:
                self.counters["empty_slots"] += 1
            entry["crowded"] = False
            self.output = dict(slot_valid=1, slot=slot, slot_bx=(bx + 2) & 0x3F)

        # last look at a sent item
        if phase == 1:
            banks = self.entries[(bx - HANDOFF_BX - SENT_HOLD_BX) % TABLE_ENTRIES]["banks"]
            for b in (0, 1):
                if banks[b] is not None and banks[b]["state"] == SENT:
                    if look_killed(banks[b]):
                        self.counters["late_kill_misses"] += 1
                    elif look_dead[b]:
                        self.counters["filter_kill_misses"] += 1
                    banks[b] = None

        # write: the entry keeps the two best items and drops a third
        if item is not None:
            if age_cycles(cycle, item["stamp"], self.bx_at_release) > LAST_ARRIVAL:
                self.counters["late_drops"] += 1
            else:
                entry = self.entries[item["stamp"] % TABLE_ENTRIES]
                banks = entry["banks"]
                held = [banks[b] is not None and banks[b]["state"] == HELD for b in (0, 1)]
                for b in (0, 1):
                    if held[b]:
                        assert banks[b]["stamp"] == item["stamp"]
                # A held item that the table names is no longer a candidate. In
                # phi an item that the filter read dead ranks below every other.
                live = [held[b] and not late_killed(banks[b]) for b in (0, 1)]
                dead = [live[b] and self._filter_dead(cycle, banks[b]) for b in (0, 1)]
                item_dead = self._filter_dead(cycle, item)
                # The item goes to a free bank, or else to the bank of the item
                # that ranks lower.
                lower = entry["best"] if dead[entry["best"]] and not dead[1 - entry["best"]] \
                    else 1 - entry["best"]
                target = 1 if live[0] and not (live[1] and lower == 0) else 0
                other = 1 - target
                if live[0] and live[1]:
                    self.counters["slot_drops"] += 1
                    entry["crowded"] = True
                if not live[target] or (not item_dead and dead[target]) or \
                        (item_dead == dead[target] and better(item, banks[target])):
                    if held[target] and not live[target]:
                        self.counters["late_cancels"] += 1
                    entry["best"] = other if live[other] and not better(item, banks[other]) \
                        else target
                    banks[target] = dict(item, state=HELD)

        self._read_filter(cycle, bx, phase)
        return outputs
