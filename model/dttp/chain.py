"""Whole-image model: deframed hits in, output slots out."""

from dataclasses import dataclass, field

from . import formats
from .core import CORE_ENTRY_BX, CYCLES_PER_BX, LINK_GROUPS, SL_PIPELINES, bx_of, phase_of
from .chamber_filter import ChamberFilter
from .ghost import GhostFilter
from .global_coords import GlobalCoords
from .matcher import MatcherRefit
from .scheduler import LateKillTable, Scheduler
from .sl_front import SlFront
from .theta_select import ThetaSelect

HANDOFF_TO_PINS_BX = 2      # the scheduler's handoff in core BX b leaves the pins in BX b + 2


@dataclass
class Result:
    slots: list                                     # slots[n][g], output pins in BX n
    counters: list = field(default_factory=list)    # (name, value)
    segments: list = field(default_factory=list)    # (cycle, stream, 103-bit word) released
    candidates: list = field(default_factory=list)  # (cycle, group, item) into the scheduler


class Chain:
    """Every unit of one image, clocked once per core cycle.

    Cycle 0 is phase 0 of core BX ``bx_at_release``. The hits of arrival BX
    A enter their SL pipelines at phase 0 of core BX A + 3.
    """

    def __init__(self, image, bx_at_release=0, matcher_options=None, chi2_cut=None):
        if image not in ("phi", "theta"):
            raise ValueError(f"unknown image {image!r}")
        self.image = image
        self.bx_at_release = bx_at_release
        self.fronts = [SlFront(bx_at_release=bx_at_release) for _ in range(SL_PIPELINES)]
        self.ghosts = [GhostFilter(bx_at_release) for _ in range(SL_PIPELINES)]
        self.kill_tables = [LateKillTable(bx_at_release) for _ in range(LINK_GROUPS)]
        if image == "phi":
            self.matchers = [MatcherRefit(bx_at_release, **(matcher_options or {}))
                             for _ in range(LINK_GROUPS)]
            self.filters = [ChamberFilter(g, self.kill_tables[g], bx_at_release)
                            for g in range(LINK_GROUPS)]
        else:
            self.selects = [ThetaSelect(g, self.kill_tables[g], chi2_cut=chi2_cut,
                                        bx_at_release=bx_at_release)
                            for g in range(LINK_GROUPS)]
        self.coords = [GlobalCoords(image, g, bx_at_release) for g in range(LINK_GROUPS)]
        self.schedulers = [Scheduler(self.kill_tables[g], bx_at_release,
                                     self.filters[g] if image == "phi" else None)
                           for g in range(LINK_GROUPS)]
        self.segments = []
        self.candidates = []

    def clock(self, cycle, hits=None):
        """``hits`` holds the eight hit words entering at this cycle (phase 0
        only), with the arrival BX they carry. Returns the scheduler outputs
        of the four groups."""
        entering = [None] * SL_PIPELINES
        store = [None] * SL_PIPELINES
        if hits is not None:
            words, arrival = hits
            for s, word in enumerate(words):
                if not formats.is_empty(word):
                    entering[s] = word
                    store[s] = (arrival & 0x3F, word)

        # SL pipelines
        released = [None] * SL_PIPELINES
        late = [None] * SL_PIPELINES
        for s in range(SL_PIPELINES):
            segment = self.fronts[s].clock(cycle, hit=entering[s])["segment"]
            out = self.ghosts[s].clock(cycle, segment_valid=segment is not None,
                                       segment=segment or 0)
            if out["valid"]:
                released[s] = out["segment"]
                self.segments.append((cycle, s, out["segment"]))
            late[s] = (out["late_kill_mask"], out["late_kill_gen"])

        # chamber units
        outputs = []
        for g in range(LINK_GROUPS):
            pair = (released[2 * g], released[2 * g + 1])
            kills = (late[2 * g], late[2 * g + 1])
            if self.image == "phi":
                refit = self.matchers[g].clock(cycle, segments=pair, kills=kills,
                                               hits=(store[2 * g], store[2 * g + 1]))
                candidate = refit["word"] if refit["valid"] else None
                # the filter's handoff reading counts on verdicts in phase 0 cycles only
                assert candidate is None or phase_of(cycle) == 0, "refit candidate in phase 1"
                ids = tuple(None if word is None else word >> 96 & 0x7F for word in pair)
                item = self.filters[g].clock(cycle, candidate=candidate, kills=kills,
                                             released=ids)["item"]
            else:
                item = self.selects[g].clock(cycle, segments=pair)["item"]
            primitive = self.coords[g].clock(cycle, item=item)["item"]
            if primitive is not None:
                self.candidates.append((cycle, g, primitive))
            outputs.append(self.schedulers[g].clock(cycle, item=primitive))
            self.kill_tables[g].update(cycle, kills)
        return outputs

    def counters(self):
        out = []

        def add(prefix, values):
            for name, value in values.items():
                if isinstance(value, list):
                    for k, v in enumerate(value):
                        out.append((f"{prefix} {name} {k}", v))
                else:
                    out.append((f"{prefix} {name}", value))

        for s in range(SL_PIPELINES):
            add(f"sl {s}", self.fronts[s].counters())
            add(f"sl {s} ghost", self.ghosts[s].counters)
        for g in range(LINK_GROUPS):
            if self.image == "phi":
                add(f"group {g} matcher", self.matchers[g].counters)
                add(f"group {g} filter", self.filters[g].counters)
            else:
                add(f"group {g} select", dict(self.selects[g].counters,
                                              **self.selects[g].queues.counters))
            add(f"group {g} coords", self.coords[g].counters)
            add(f"group {g} scheduler", self.schedulers[g].counters)
            add(f"group {g} kill table", self.kill_tables[g].counters)
        return out


def run(image, rows, bx_at_release=0, **options):
    """Run deframed hit words through the image.

    ``rows[n]`` holds the eight hit words of arrival BX ``bx_at_release + n``
    (stream ``2g + k`` is stream k of group g). Returns the slot of every
    group at the output pins for each of those BX.
    """
    chain = Chain(image, bx_at_release, **options)
    count = len(rows)
    slots = [[0] * LINK_GROUPS for _ in range(count)]
    for cycle in range(CYCLES_PER_BX * count):
        bx = cycle // CYCLES_PER_BX
        hits = None
        if phase_of(cycle) == 0 and 0 <= bx - CORE_ENTRY_BX < count:
            arrival = bx - CORE_ENTRY_BX
            hits = (rows[arrival], (bx_at_release + arrival) & 0xFFF)
        outputs = chain.clock(cycle, hits)
        for g, out in enumerate(outputs):
            if not out["slot_valid"]:
                continue
            # the handoff was registered in the previous cycle
            handoff_bx = (cycle - 1) // CYCLES_PER_BX
            row = handoff_bx + HANDOFF_TO_PINS_BX
            assert out["slot_bx"] == bx_of(CYCLES_PER_BX * row, bx_at_release) & 0x3F
            if row < count:
                slots[row][g] = out["slot"]
    return Result(slots, chain.counters(), chain.segments, chain.candidates)
