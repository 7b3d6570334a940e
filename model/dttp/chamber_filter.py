"""Phi chamber filter: every SL segment is kept only in its best chamber primitive."""

from .core import Unit, bx_of, phase_of, field, signed
from . import global_coords, refit
from .scheduler import in_time

HISTORY = 16
WINDOW = 10                           # a candidate's relations reach this many entries back
CID_BITS = 5
EXPIRY_BX = 32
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


def vector_names(kills, stream, ident, stale):
    """A late-kill vector of this cycle names the id by its ghost-filter slot,
    unless the id is stale."""
    if kills is None or kills[stream] is None or stale:
        return False
    mask, _ = kills[stream]
    return bool((mask >> (ident & 0x1F)) & 1)


def stale_against(last_released, ident):
    """At entry: the ghost filter has released an id 32 or more past this one.
    Ids are given in entry order, so a newer segment has taken its slot, and
    every later kill of that slot is of another segment. Before the first
    release nothing is stale."""
    return last_released is not None and (last_released - ident) & 0x60 != 0


def same_slot_released(released, ident):
    """After entry: the ghost filter releases another generation of its slot."""
    return released is not None and released & 0x1F == ident & 0x1F and released != ident


class ChamberFilter(Unit):
    """Accepts one chamber candidate per core cycle. It keeps, for every history
    slot, which older candidates share a segment with it and which of them are
    better, and whether a late kill has named it. From these it replays the
    history in entry order without the late-killed candidates, one step per
    core cycle, and the scheduler reads the result by cid."""

    def __init__(self, group, kill_table, bx_at_release=0):
        self.group = group
        self.kill_table = kill_table
        self.bx_at_release = bx_at_release
        self.slots = [None] * HISTORY          # occupant: serial, cid, ids, key, stamp, present
        self.relations = [{} for _ in range(HISTORY)]   # older sharer serial -> it is better
        self.named = [False] * HISTORY         # a late kill has named the occupant
        self.stale = [[False, False] for _ in range(HISTORY)]
        self.last_released = [None, None]      # latest id released by each ghost filter
        self.surv = [False] * HISTORY          # occupant survives its entry in the replay
        self.fresh = [False] * HISTORY         # written in the previous cycle
        self.frozen = [False] * HISTORY        # a better older sharer's slot was written again
        self.written_before = [False] * HISTORY
        self.entering = None                   # accepted candidate, before its write
        self.snapshots = {}
        self.entered = 0
        self.out_item = None
        self.alive_before = [False] * HISTORY
        self.dead_at_handoff = {}
        self.evaluated = [False] * HISTORY
        self.losers = set()                    # serials read dead after their entry, tests only
        self.counters = dict(candidates=0, late_drops=0, entry_late_kills=0, entered=0,
                             killed_on_entry=0, entries_killed=0, expired=0,
                             reprieved=0, revived_after_handoff=0)

    # REPLAY

    def _occupant(self, serial):
        slot = self.slots[serial % HISTORY]
        return slot is not None and slot["serial"] == serial

    def _newer_beaters(self, n):
        """Slots whose occupants are newer than slot n's and beat it on a shared
        segment. The first newer sharer that survives while n is valid beats it,
        so only these can end n's validity."""
        serial = self.slots[n]["serial"]
        return [g for g in range(HISTORY)
                if self.slots[g] is not None and self.relations[g].get(serial) is False]

    def _killed_before(self, f, e, surv):
        """An occupant between slots f and e in entry order beats f and survives,
        so f is no longer valid when e enters."""
        low, high = self.slots[f]["serial"], self.slots[e]["serial"]
        return any(surv[g] and low < self.slots[g]["serial"] < high
                   for g in self._newer_beaters(f))

    def _alive(self, surv, n):
        return surv[n] and not any(surv[g] for g in self._newer_beaters(n))

    def _replay_step(self, named_next):
        """Survival of every occupant from the state at the start of the cycle. The
        late kills of this cycle already count for the candidate itself and for its
        better older sharers, and every other part of the replay moves by one
        step, so a chain of n candidates settles n - 2 cycles after a late kill."""
        surv = self.surv
        out = [False] * HISTORY
        for e in range(HISTORY):
            if self.slots[e] is None or named_next[e]:
                continue
            if self.frozen[e]:
                out[e] = surv[e]
                continue
            out[e] = not any(
                better and surv[f % HISTORY] and not named_next[f % HISTORY]
                and not self._killed_before(f % HISTORY, e, surv)
                for f, better in self.relations[e].items() if self._occupant(f))
        return out

    # READINGS

    def _snapshot(self):
        alive = [self.slots[n] is not None and self._alive(self.surv, n) for n in range(HISTORY)]
        cids = [None if s is None else s["cid"] for s in self.slots]
        serials = [None if s is None else s["serial"] for s in self.slots]
        return dict(alive=alive, named=list(self.named), cids=cids, serials=serials)

    def _reading(self, cycle):
        snapshot = self.snapshots.get(cycle)
        assert snapshot is not None, f"no filter state for cycle {cycle}"
        return snapshot

    def named_cid(self, cycle, cid):
        """A late kill raised before ``cycle`` names the candidate ``cid``. A slot
        written by a newer candidate since answers for nobody."""
        state = self._reading(cycle)
        return state["cids"][cid % HISTORY] == cid and state["named"][cid % HISTORY]

    def dead(self, cycle, cid, handoff=False):
        """The candidate ``cid`` is no longer live in the replay as it stood at the
        start of ``cycle``. ``handoff`` marks the reading of a held item before its
        handoff, which the model's own counters follow."""
        state = self._reading(cycle)
        if state["cids"][cid % HISTORY] != cid:
            return False
        dead = not state["alive"][cid % HISTORY]
        if handoff and dead:
            self.dead_at_handoff[cid] = cycle
        elif handoff and state["serials"][cid % HISTORY] in self.losers:
            self.counters["reprieved"] += 1
        return dead

    # CYCLE

    def clock(self, cycle, candidate=None, kills=None, released=(None, None)):
        outputs = dict(item=self.out_item)
        bx = bx_of(cycle, self.bx_at_release)
        snapshot = self._snapshot()
        self.snapshots[cycle] = snapshot
        self.snapshots.pop(cycle - 3, None)

        # readings of dead handoff items that come alive again, model counter only
        for cid, at in list(self.dead_at_handoff.items()):
            n = cid % HISTORY
            if snapshot["cids"][n] != cid or cycle - at > 2 * 9:
                del self.dead_at_handoff[cid]
            elif snapshot["alive"][n]:
                self.counters["revived_after_handoff"] += 1
                del self.dead_at_handoff[cid]

        # named bits: the vectors of this cycle, on the ids as they stand
        named_next = list(self.named)
        for n, slot in enumerate(self.slots):
            if slot is not None:
                named_next[n] = self.named[n] or any(
                    vector_names(kills, s, slot["ids"][s], self.stale[n][s]) for s in (0, 1))
        surv_next = self._replay_step(named_next)

        # counters of the replay, from the state at the start of the cycle
        alive = snapshot["alive"]
        for n in range(HISTORY):
            if self.written_before[n]:
                self.counters["killed_on_entry"] += not self.surv[n] and not self.named[n]
            if not self.fresh[n] and self.slots[n] is not None and self.alive_before[n] \
                    and not alive[n] and not self.named[n]:
                self.counters["entries_killed"] += 1
        self.alive_before = [alive[n] and not self.fresh[n] for n in range(HISTORY)]
        for n, slot in enumerate(self.slots):
            if slot is not None and not self.fresh[n] and self.evaluated[n] and not alive[n]:
                self.losers.add(slot["serial"])
        self.evaluated = [self.slots[n] is not None and not self.fresh[n] for n in range(HISTORY)]

        # expiry of the entries that take part in new duels
        expiring = [False] * HISTORY
        if phase_of(cycle) == 0:
            for n, slot in enumerate(self.slots):
                if slot is not None and slot["present"] and (bx - slot["stamp"]) & 0x3F >= EXPIRY_BX:
                    expiring[n] = True
                    self.counters["expired"] += 1

        # write: the candidate accepted in the previous cycle takes its slot, with
        # the older present entries that share a segment with it
        fresh = [False] * HISTORY
        if self.entering is not None:
            new = self.entering
            slot = new["cid"] % HISTORY
            relations = {}
            for n, entry in enumerate(self.slots):
                if n == slot or entry is None or not entry["present"] or expiring[n] \
                        or new["serial"] - entry["serial"] > WINDOW:
                    continue
                if entry["ids"][0] == new["ids"][0] or entry["ids"][1] == new["ids"][1]:
                    relations[entry["serial"]] = not strictly_better(new, entry)
            old = self.slots[slot]
            if old is not None:
                for n in range(HISTORY):
                    if n != slot and self.relations[n].get(old["serial"]) and self._occupant(
                            self.slots[n]["serial"]):
                        self.frozen[n] = True
            self.frozen[slot] = False
            self.slots[slot] = dict(new, present=True)
            self.relations[slot] = relations
            named_next[slot] = new["named"] or any(
                vector_names(kills, s, new["ids"][s], new["stale"][s]) for s in (0, 1))
            self.stale[slot] = list(new["stale"])
            surv_next[slot] = False
            fresh[slot] = True
        for n in range(HISTORY):
            if expiring[n] and not fresh[n]:
                self.slots[n] = dict(self.slots[n], present=False)

        last_released = list(self.last_released)

        # stale ids, by the releases of each ghost filter
        for s in (0, 1):
            if released[s] is not None:
                self.last_released[s] = released[s]
            for n, slot in enumerate(self.slots):
                if slot is not None and same_slot_released(released[s], slot["ids"][s]):
                    self.stale[n][s] = True

        # entry
        item = None
        entering = None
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
                stale = [stale_against(last_released[s], item["ids"][s])
                         or same_slot_released(released[s], item["ids"][s]) for s in (0, 1)]
                named = any(vector_names(kills, s, item["ids"][s],
                                         stale_against(last_released[s], item["ids"][s]))
                            for s in (0, 1))
                entering = dict(item, serial=self.entered, named=named, stale=stale)
                self.entered += 1

        self.named = named_next
        self.surv = surv_next
        self.written_before = self.fresh
        self.fresh = fresh
        self.entering = entering
        self.out_item = item
        return outputs
