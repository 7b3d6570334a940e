"""Phi chamber filter: every SL segment is kept only in its best chamber primitive."""

from .core import Unit, bx_of, phase_of, field, signed
from . import global_coords, refit
from .scheduler import in_time

HISTORY = 16
CID_BITS = 5
EXPIRY_BX = 32
VERDICT_DELAY = 2                     # verdict of the input of cycle c takes effect in c + 2
LATENCY = 1 + global_coords.LATENCY   # input to scheduler input

# COORDINATE ITEM (chamber filter or two-chamber selection to global coordinates)

COORD_ITEM_FIELDS = (("quality", 0, 3), ("chamber", 3, 1), ("t0", 4, 15), ("position", 19, 18),
                     ("slope", 37, 13), ("chi2", 50, 12), ("stamp", 62, 6), ("id0", 68, 7),
                     ("id1", 75, 7), ("uses", 82, 2), ("cid", 84, 5))
COORD_ITEM_BITS = 89


def pack_coord_item(item):
    values = dict(item, id0=item["ids"][0], id1=item["ids"][1])
    word = 0
    for name, low, width in COORD_ITEM_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def unpack_coord_item(word):
    out = {}
    for name, low, width in COORD_ITEM_FIELDS:
        value = field(word, low, width)
        out[name] = signed(value, width) if name in ("position", "slope") else value
    out["ids"] = (out.pop("id0"), out.pop("id1"))
    return out


def candidate_item(candidate, cid):
    """Coordinate item of a chamber candidate, given as the refit's word or its fields.
    The SL1 segment is stream 0 of the group and the SL3 segment stream 1."""
    if isinstance(candidate, int):
        candidate = refit.unpack_candidate(candidate)
    return dict(quality=candidate["quality"], chamber=0, t0=candidate["t0"],
                position=candidate["position"], slope=candidate["slope"], chi2=candidate["chi2"],
                stamp=candidate["stamp"], ids=(candidate["sl1_id"], candidate["sl3_id"]), uses=3,
                cid=cid)


def strictly_better(challenger, holder):
    if challenger["quality"] != holder["quality"]:
        return challenger["quality"] > holder["quality"]
    return challenger["chi2"] < holder["chi2"]


class ChamberFilter(Unit):
    """Accepts one chamber candidate per core cycle and behaves as if it took
    them one at a time in entry order. A loser is not cancelled by the filter.
    The scheduler reads its fate at the handoff with ``dead``."""

    def __init__(self, group, kill_table, bx_at_release=0):
        self.group = group
        self.kill_table = kill_table
        self.bx_at_release = bx_at_release
        self.history = [dict(valid=False, present=False, loser=False) for _ in range(HISTORY)]
        self.reading = list(self.history)          # history at the start of the cycle
        self.stages = [None] * VERDICT_DELAY       # entered candidates before their verdict
        self.checks = []                           # losers whose killers are still open
        self.entered = 0
        self.losers = set()                        # entry numbers of losers, model tests only
        self.out_item = None
        self.counters = dict(candidates=0, late_drops=0, entry_late_kills=0, entered=0,
                             killed_on_entry=0, entries_killed=0, expired=0, reprieved=0,
                             reprieves_blocked=0, killer_cancelled_after_kill=0)

    # READING

    def _named_all(self, cycle, entry):
        """The table names every recorded better sharer: k0 is an SL3 id, k1 an SL1 id."""
        return ((not entry["k0_set"] or self.kill_table.killed(cycle, 1, entry["k0"]))
                and (not entry["k1_set"] or self.kill_table.killed(cycle, 0, entry["k1"])))

    def _reprieved(self, cycle, entry):
        return (not entry["over0"] and not entry["over1"] and (entry["k0_set"] or entry["k1_set"])
                and self._named_all(cycle, entry))

    def dead(self, cycle, cid, handoff=False):
        """Reading for the scheduler in ``cycle``: the candidate ``cid`` lost its duel
        and is not reprieved, on the history as it stood at the start of the cycle
        and the late-kill table of the cycle. ``handoff`` marks the reading of a held
        item before its handoff, which the model's own counters follow."""
        entry = self.reading[cid % HISTORY]
        if entry.get("cid") != cid or not entry["loser"]:
            return False
        if self._reprieved(cycle, entry):
            self.counters["reprieved"] += handoff
            return False
        if handoff:
            if (entry["over0"] or entry["over1"]) and self._named_all(cycle, entry):
                self.counters["reprieves_blocked"] += 1
            # A killer with a later slot can still be late-killed after this one.
            ahead = [(stamp - entry["stamp"]) % 64 for stamp in entry["killer_stamps"]]
            ahead = max([a for a in ahead if 0 < a < 32], default=0)
            if ahead and not entry["over0"] and not entry["over1"]:
                self.checks.append((cycle + 2 * ahead, entry))
        return True

    def _run_checks(self, cycle):
        due = [entry for at, entry in self.checks if at == cycle]
        self.checks = [check for check in self.checks if check[0] > cycle]
        for entry in due:
            if self._named_all(cycle, entry):
                self.counters["killer_cancelled_after_kill"] += 1

    # VERDICT

    def _verdict(self, pending):
        slot = pending["cid"] % HISTORY
        ids = pending["ids"]
        history = self.history
        sharing = [n for n, e in enumerate(history) if e["valid"]
                   and (e["ids"][0] == ids[0] or e["ids"][1] == ids[1])]
        assert len(sharing) <= 2
        dies = any(not strictly_better(pending, history[n]) for n in sharing)

        # better-sharer records of the present entries and of the candidate
        own = dict(k0=0, k0_set=False, over0=False, k1=0, k1_set=False, over1=False)
        killer_stamps = []
        for n, entry in enumerate(history):
            if n == slot or not entry["present"]:
                continue
            entry = dict(entry)
            for stream in (0, 1):
                if entry["ids"][stream] != ids[stream]:
                    continue
                other = entry["ids"][1 - stream]
                if strictly_better(pending, entry):
                    if entry[f"k{stream}_set"]:
                        entry[f"over{stream}"] = True
                    else:
                        entry[f"k{stream}"] = ids[1 - stream]
                        entry[f"k{stream}_set"] = True
                    entry["killer_stamps"] = entry["killer_stamps"] + (pending["stamp"],)
                else:
                    if own[f"k{stream}_set"]:
                        own[f"over{stream}"] = True
                    own[f"k{stream}"] = other
                    own[f"k{stream}_set"] = True
                    killer_stamps.append(entry["stamp"])
            history[n] = entry

        if dies:
            self.counters["killed_on_entry"] += 1
            self.losers.add(pending["serial"])
        else:
            self.counters["entries_killed"] += len(sharing)
            for n in sharing:
                self.losers.add(history[n]["serial"])
                history[n] = dict(history[n], valid=False, loser=True)
        history[slot] = dict(pending, **own, valid=not dies, present=True, loser=dies,
                             killer_stamps=tuple(killer_stamps))

    def clock(self, cycle, candidate=None):
        outputs = dict(item=self.out_item)
        bx = bx_of(cycle, self.bx_at_release)
        self.reading = list(self.history)
        self._run_checks(cycle)

        # verdict, on the history at the start of the cycle
        if self.stages[-1] is not None:
            self._verdict(self.stages[-1])

        # expiry
        if phase_of(cycle) == 0:
            for n, entry in enumerate(self.history):
                if entry["present"] and (bx - entry["stamp"]) & 0x3F >= EXPIRY_BX:
                    self.counters["expired"] += entry["valid"]
                    self.history[n] = dict(entry, valid=False, present=False)

        # entry
        item = None
        if candidate is not None:
            self.counters["candidates"] += 1
            item = candidate_item(candidate, self.entered % (1 << CID_BITS))
            if self.kill_table.item_killed(cycle, item):
                self.counters["entry_late_kills"] += 1
                item = None
            elif not in_time(cycle, item["stamp"], LATENCY, self.bx_at_release):
                self.counters["late_drops"] += 1
                item = None
            else:
                self.counters["entered"] += 1
                entered = dict(item, serial=self.entered)
                self.entered += 1

        self.stages = [None if item is None else entered] + self.stages[:-1]
        self.out_item = item
        return outputs
