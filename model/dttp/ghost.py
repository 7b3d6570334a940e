"""SL ghost filter: every hit is kept only in its best segment."""

from .core import Unit, bx_of, phase_of, unpack_segment, hit_count

SLOTS = 32
ID_BITS = 7
VERDICT_CYCLES = 4
RELEASE_CYCLES = 12
EXPIRY_BX = 40
DUEL_WINDOW_LOW = 32     # stamp differences 32 to 47 are out of every duel
DUEL_WINDOW_HIGH = 48


# DUEL RULES

def shares_hit(a, b):
    common = a["mask"] & b["mask"]
    return any((common >> layer) & 1 and a["tags"][layer] == b["tags"][layer]
               for layer in range(4))


def in_duel_window(stamp_new, stamp_entry):
    d = (stamp_new - stamp_entry) & 0x3F
    return d < DUEL_WINDOW_LOW or d >= DUEL_WINDOW_HIGH


def better(a, b):
    """True when a beats b; on a full tie the older segment (b here, the entry) wins."""
    if a["hits"] != b["hits"]:
        return a["hits"] > b["hits"]
    return a["chi2"] < b["chi2"]


def expired_at(stamp, bx):
    return ((bx - stamp) & 0x3F) >= EXPIRY_BX


def segment_view(word, number=None, cycle=None):
    fields = unpack_segment(word)
    tags = [(word >> (6 * layer)) & 0x3F for layer in range(4)]
    return dict(word=word & ((1 << 96) - 1), tags=tags, mask=fields["mask"],
                hits=hit_count(fields["mask"]), chi2=fields["chi2"], stamp=fields["stamp"],
                number=number, cycle=cycle)


def output_word(entry):
    return entry["word"] | ((entry["number"] % (1 << ID_BITS)) << 96)


# SEQUENTIAL REFERENCE

def reference_filter(arrivals, bx_at_release=0):
    """Take the segments one at a time in entry order.

    ``arrivals`` is a list of (cycle, 96-bit word) in entry order, at most one
    per cycle. Returns one record per segment with its verdict, its killer,
    the cycle its fate takes effect, and the release and late-kill events.
    """
    records = []
    expiry_checked = -1
    for number, (cycle, word) in enumerate(arrivals):
        segment = segment_view(word, number, cycle)
        segment.update(valid=True, expired=False, killed_by=None, kills=[], alive=True)

        # expiry checks up to this cycle, on segments that entered before the check
        for check in range(expiry_checked + 1, cycle + 1):
            if phase_of(check) != 0:
                continue
            bx = bx_of(check, bx_at_release)
            for entry in records:
                if entry["cycle"] < check and not entry["expired"] \
                        and expired_at(entry["stamp"], bx):
                    entry["expired"] = True
        expiry_checked = max(expiry_checked, cycle)

        history = records[max(0, number - SLOTS):]
        rivals = [entry for entry in history
                  if entry["valid"] and not entry["expired"]
                  and in_duel_window(segment["stamp"], entry["stamp"])
                  and shares_hit(segment, entry)]
        if any(not better(segment, entry) for entry in rivals):
            segment["alive"] = False
            segment["valid"] = False
            segment["killed_by"] = next(e["number"] for e in rivals if not better(segment, e))
        else:
            for entry in rivals:
                entry["valid"] = False
                entry["killed_by"] = number
                segment["kills"].append(entry["number"])
        records.append(segment)

    # derived events
    for record in records:
        record["verdict_cycle"] = record["cycle"] + VERDICT_CYCLES
        record["release_cycle"] = record["cycle"] + RELEASE_CYCLES
    for record in records:
        if record["killed_by"] is None:
            record["death_cycle"] = None
        elif not record["alive"]:
            record["death_cycle"] = record["verdict_cycle"]
        else:
            record["death_cycle"] = records[record["killed_by"]]["verdict_cycle"]
        record["released"] = record["alive"] and (record["death_cycle"] is None
                                                  or record["death_cycle"] > record["release_cycle"])
        record["late_kill_cycle"] = record["death_cycle"] if record["released"] else None
    return records


def reference_events(records):
    """Release and late-kill events of the reference, keyed by cycle."""
    releases = {}
    late = {}
    for record in records:
        if record["released"]:
            releases[record["release_cycle"]] = output_word(record)
        if record["late_kill_cycle"] is not None:
            slot = record["number"] % SLOTS
            mask, gen = late.get(record["late_kill_cycle"], (0, 0))
            mask |= 1 << slot
            gen |= ((record["number"] >> 5) & 3) << (2 * slot)
            late[record["late_kill_cycle"]] = (mask, gen)
    return releases, late


# CYCLE MODEL

class GhostFilter(Unit):
    """Cycle model built like the pipeline. An entering segment duels a
    snapshot of the history's valid bits taken in its entry cycle, and the
    kills of the verdicts that take effect during its three following cycles
    are removed from that snapshot before its own verdict."""

    def __init__(self, bx_at_release=0):
        self.bx_at_release = bx_at_release
        self.entered = 0
        self.table = [None] * SLOTS          # newest segment per slot
        self.segments = {}                   # number -> segment, while it can still be named
        self.pending = []                    # entered segments awaiting their verdict
        self.entered_at = {}                 # entry cycle -> number
        self.counters = dict(entered=0, killed_on_entry=0, entries_killed=0, late_kills=0,
                             expired=0)

    def clock(self, cycle, segment_valid=False, segment=0):
        late_mask = 0
        late_gen = 0

        # verdict taking effect
        if self.pending and self.pending[0]["cycle"] + VERDICT_CYCLES == cycle:
            for victim in self.verdict(self.pending.pop(0), cycle):
                slot = victim["number"] % SLOTS
                late_mask |= 1 << slot
                late_gen |= ((victim["number"] >> 5) & 3) << (2 * slot)
                self.counters["late_kills"] += 1

        # expiry check
        if phase_of(cycle) == 0:
            bx = bx_of(cycle, self.bx_at_release)
            for entry in self.table:
                if entry is not None and entry["valid"] and expired_at(entry["stamp"], bx):
                    entry["valid"] = False
                    self.counters["expired"] += 1

        # release
        out_valid = False
        out_segment = 0
        leaving = self.segments.get(self.entered_at.get(cycle - RELEASE_CYCLES))
        if leaving is not None and leaving["death"] is None:
            out_valid = True
            out_segment = output_word(leaving)

        # entry
        if segment_valid:
            self.enter(cycle, segment)

        self.forget(cycle)
        return dict(valid=out_valid, segment=out_segment, late_kill_mask=late_mask,
                    late_kill_gen=late_gen)

    def enter(self, cycle, word):
        number = self.entered
        self.entered += 1
        self.counters["entered"] += 1
        new = segment_view(word, number, cycle)
        new.update(valid=True, death=None)
        new["snapshot"] = [entry for entry in self.table
                           if entry is not None and entry["valid"]
                           and in_duel_window(new["stamp"], entry["stamp"])
                           and shares_hit(new, entry)]
        self.table[number % SLOTS] = new
        self.segments[number] = new
        self.entered_at[cycle] = number
        self.pending.append(new)

    def verdict(self, new, cycle):
        """Returns the late-killed victims."""
        rivals = [entry for entry in new["snapshot"] if entry["death"] is None]
        if any(not better(new, rival) for rival in rivals):
            new["death"] = cycle
            new["valid"] = False
            self.counters["killed_on_entry"] += 1
            return []
        late = []
        for rival in rivals:
            rival["death"] = cycle
            rival["valid"] = False
            self.counters["entries_killed"] += 1
            if cycle > rival["cycle"] + RELEASE_CYCLES:
                late.append(rival)
        return late

    def forget(self, cycle):
        """Drop bookkeeping of segments that no verdict can name any more."""
        if not self.pending:
            oldest = self.entered - SLOTS
        else:
            oldest = self.pending[0]["number"] - SLOTS
        for number in [n for n in self.segments if n < oldest]:
            entry = self.segments.pop(number)
            self.entered_at.pop(entry["cycle"], None)
