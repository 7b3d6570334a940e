"""Phi chamber filter: every SL segment is kept only in its best chamber primitive."""

from .core import Unit, bx_of, phase_of, field, signed
from . import global_coords, refit
from .scheduler import in_time

HISTORY = 16
CID_BITS = 5
EXPIRY_BX = 32
VERDICT_DELAY = 2                     # verdict of the input of cycle c takes effect in c + 2
DUE_AGE_BX = 28                       # a loser's kill is picked from phase 1 of this age on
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
    them one at a time in entry order."""

    def __init__(self, group, kill_table, bx_at_release=0):
        self.group = group
        self.kill_table = kill_table
        self.bx_at_release = bx_at_release
        self.history = [dict(valid=False) for _ in range(HISTORY)]
        self.stages = [None] * VERDICT_DELAY       # entered candidates before their verdict
        # deferred kills, by history slot
        self.pending = [False] * HISTORY
        self.due = [False] * HISTORY
        self.verdict = [0] * HISTORY               # slot of the verdict that killed the entry
        self.killers = [(0, 0)] * HISTORY          # killer record of the verdict in the slot
        self.killer_stamps = [()] * HISTORY        # model figures only
        self.picks = []                            # slots picked in the previous cycle
        self.lanes = [None, None]                  # kills read in the previous cycle
        self.checks = []                           # sent kills whose killers are still open
        self.entered = 0
        self.out_item = None
        self.out_kills = []
        self.counters = dict(candidates=0, late_drops=0, entry_late_kills=0, entered=0,
                             killed_on_entry=0, entries_killed=0, expired=0, reprieved=0,
                             killer_cancelled_after_kill=0, fast_kills=0, lanes_full=0,
                             kills_unasked=0)

    def _named(self, cycle, read):
        return any(self.kill_table.killed(cycle, stream, read["ids"][stream]) for stream in (0, 1))

    def _run_checks(self, cycle):
        due = [(counter, read) for at, counter, read in self.checks if at <= cycle]
        self.checks = [check for check in self.checks if check[0] > cycle]
        for counter, read in due:
            if self._named(cycle, read):
                self.counters[counter] += 1

    def _check_later(self, cycle, bx, phase, read):
        """A killer whose slot is later than the loser's can still be cancelled at
        its own handoff. Its table reading is made in phase 1 of BX stamp + 29."""
        ahead = [29 - (bx - stamp) % 64 for stamp in read["killer_stamps"]]
        if ahead and max(ahead) > 0:
            self.checks.append((cycle + 2 * max(ahead) + 1 - phase,
                                "killer_cancelled_after_kill", read))

    def clock(self, cycle, candidate=None):
        outputs = dict(item=self.out_item, kills=self.out_kills)
        bx = bx_of(cycle, self.bx_at_release)
        phase = phase_of(cycle)

        # kill lanes asked of the table: lane 0 on its own query, lane 1 on the
        # entry query, which a candidate on the input takes first
        self.out_kills = []
        for lane, read in enumerate(self.lanes):
            if read is None:
                continue
            if lane == 1 and candidate is not None:
                self.counters["kills_unasked"] += 1
            elif self._named(cycle, read):
                self.counters["reprieved"] += 1
                continue
            self.out_kills.append(dict(stamp=read["stamp"], cid=read["cid"]))
            self._check_later(cycle, bx, phase, read)

        # reads of the slots picked in the previous cycle, then the picks
        reads = []
        for pick in self.picks:
            verdict = self.verdict[pick]
            reads.append(dict(stamp=self.history[pick]["stamp"], cid=self.history[pick]["cid"],
                              ids=self.killers[verdict], killer_stamps=self.killer_stamps[verdict]))
        ready = [slot for slot in range(HISTORY) if self.pending[slot] and self.due[slot]]
        self.picks = ready[:2]

        # slot ages on the stamps at the start of the cycle, five bits as in the RTL
        def age_is(entry, age):
            return "stamp" in entry and (bx - entry["stamp"] - age) % 32 == 0
        aged = [age_is(entry, EXPIRY_BX) for entry in self.history]
        due_at_start = list(self.due)
        for slot in range(HISTORY):
            self.pending[slot] = self.pending[slot] and slot not in self.picks and not aged[slot]
            self.due[slot] = self.due[slot] or (phase == 0 and age_is(self.history[slot], DUE_AGE_BX))

        # verdict, on the state at the start of the cycle
        fast = []
        pending = self.stages[-1]
        if pending is not None:
            slot = pending["cid"] % HISTORY
            sharing = [(n, entry) for n, entry in enumerate(self.history) if entry["valid"]
                       and (entry["ids"][0] == pending["ids"][0]
                            or entry["ids"][1] == pending["ids"][1])]
            assert len(sharing) <= 2
            # an entry that shares both segments is the SL1 sharer
            by_sl1 = [(n, e) for n, e in sharing if e["ids"][0] == pending["ids"][0]]
            by_sl3 = [(n, e) for n, e in sharing if (n, e) not in by_sl1]
            better1 = bool(by_sl1) and not strictly_better(pending, by_sl1[0][1])
            better3 = bool(by_sl3) and not strictly_better(pending, by_sl3[0][1])
            # The killer record of the verdict: the candidate's ids, with each id
            # that a better sharer shares replaced by that sharer's other id.
            self.killers[slot] = (by_sl3[0][1]["ids"][0] if better3 else pending["ids"][0],
                                  by_sl1[0][1]["ids"][1] if better1 else pending["ids"][1])
            if better1 or better3:
                self.counters["killed_on_entry"] += 1
                self.killer_stamps[slot] = tuple(e["stamp"] for better, sharers in
                                                 ((better1, by_sl1), (better3, by_sl3))
                                                 if better for n, e in sharers)
                self.pending[slot] = True
                pending = dict(pending, valid=False)
            else:
                self.counters["entries_killed"] += len(sharing)
                self.killer_stamps[slot] = (pending["stamp"],)
                # An entry that is already due has missed its pick, so its kill
                # takes a lane that the reads leave free, SL1 sharer first. One
                # that finds none waits for a pick like any other.
                for n, entry in by_sl1 + by_sl3:
                    entry["valid"] = False
                    self.verdict[n] = slot
                    if due_at_start[n] and len(reads) + len(fast) < 2:
                        fast.append(dict(slot=n, stamp=entry["stamp"], cid=entry["cid"],
                                         ids=self.killers[slot],
                                         killer_stamps=(pending["stamp"],)))
                    elif n != slot:
                        self.counters["lanes_full"] += due_at_start[n]
                        self.pending[n] = not aged[n]
                self.pending[slot] = False
            self.verdict[slot] = slot
            self.due[slot] = phase == 0 and (bx - pending["stamp"] - DUE_AGE_BX) % 32 == 0
            self.history[slot] = pending

        self.counters["fast_kills"] += len(fast)
        lanes = reads + fast
        self.lanes = lanes + [None] * (2 - len(lanes))
        self._run_checks(cycle)

        # expiry
        if phase_of(cycle) == 0:
            for entry in self.history:
                if entry["valid"] and (bx - entry["stamp"]) & 0x3F >= EXPIRY_BX:
                    entry["valid"] = False
                    self.counters["expired"] += 1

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
                self.entered += 1
                self.counters["entered"] += 1

        self.stages = [None if item is None else dict(item, valid=True)] + self.stages[:-1]
        self.out_item = item
        return outputs
