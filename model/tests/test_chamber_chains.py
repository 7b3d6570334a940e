import pytest

from test_chamber_filter import Chain, candidate, cycle_at, late_vector, merge

S = 30
A1, A2, A3 = 0, 1, 2
B1, B2, B3 = 8, 9, 10
K1 = 16
TAG = 100


def ident(segment, trial):
    return ((segment + trial) & 3) << 5 | (segment * 5 + trial * 3 + 1) & 31


def run(entries, kills=(), trial=0):
    """Entries are (cycle, sl1, sl3, stamp, hits, chi2) and kills (cycle, stream,
    segment), with cycles counted from phase 0 of BX s and stamps from s."""
    candidates = {}
    for n, (cycle, sl1, sl3, stamp, hits, chi2) in enumerate(entries):
        fields = candidate(S + stamp, hits - 3, chi2, ident(sl1, trial), ident(sl3, trial))
        # t0 BX TAG + n tells on the pins which candidate left
        fields["t0"] = (TAG + n) << 5 | 7
        candidates[cycle_at(S) + cycle] = fields
    late = {}
    for cycle, stream, segment in kills:
        late.setdefault(cycle_at(S) + cycle, []).append(late_vector(stream, ident(segment, trial)))
    return Chain().run(candidates, 300, late={c: merge(*v) for c, v in late.items()})


def check_pins(chain, entries, due):
    """due maps BX after s to the candidate expected in that slot."""
    got = {bx: chain.pin(S + bx) for bx in range(28, 37)}
    want = {bx: (TAG + due[bx], entries[due[bx]][4] - 3) if bx in due else None
            for bx in range(28, 37)}
    assert got == want


# LATE-KILLED SHARERS OF ONE SEGMENT

def sharers_of_one_segment(order, mirror, chi2_k):
    """L, then K1 to K3, by the order's entry cycles and stamps."""
    timing = ([(44, -1), (50, 1)], [(48, 0), (50, 1)],
              [(44, -1), (48, 0), (50, 1)], [(48, -1), (50, 1), (52, 1)])[order]
    entries = [(46, A1, B1, 0, 6, 60)]
    for n, ((cycle, stamp), chi2) in enumerate(zip(timing, chi2_k)):
        entries.append((cycle, K1 + n, B1, stamp, 7, chi2) if mirror
                       else (cycle, A1, K1 + n, stamp, 7, chi2))
    return entries


@pytest.mark.parametrize("trial", (0, 1))
@pytest.mark.parametrize("killed", ((), (1,), (2,), (1, 2)))
@pytest.mark.parametrize("k2_better", (False, True))
@pytest.mark.parametrize("mirror", (0, 1))
@pytest.mark.parametrize("order", (0, 1))
def test_two_late_killed_sharers_of_one_segment(order, mirror, k2_better, killed, trial):
    entries = sharers_of_one_segment(order, mirror, (150, 100 if k2_better else 250))
    kills = [(54, 0 if mirror else 1, K1 + n - 1) for n in killed]
    k1_slot = 31 if order == 0 else 32
    due = {(): {33: 2} if k2_better else {k1_slot: 1},
           (1,): {33: 2}, (2,): {k1_slot: 1}, (1, 2): {32: 0}}[killed]
    check_pins(run(entries, kills, trial), entries, due)


@pytest.mark.parametrize("killed", range(8))
@pytest.mark.parametrize("best", range(3))
@pytest.mark.parametrize("mirror", (0, 1))
@pytest.mark.parametrize("order", (2, 3))
def test_three_late_killed_sharers_of_one_segment(order, mirror, best, killed):
    chi2_k = [150 + 50 * ((n - best) % 3) for n in range(3)]
    entries = sharers_of_one_segment(order, mirror, chi2_k)
    kills = [(54, 0 if mirror else 1, K1 + n) for n in range(3) if killed >> n & 1]

    # Only the best sharer that is not late-killed keeps the segment.
    left = [n for n in range(3) if not killed >> n & 1]
    if left:
        n = min(left, key=lambda n: chi2_k[n])
        due = {32 + entries[n + 1][3]: n + 1}
    else:
        due = {32: 0}
    check_pins(run(entries, kills, trial=killed + best), entries, due)


# A BETTER SHARER THAT DIED

@pytest.mark.parametrize("trial", (0, 1))
@pytest.mark.parametrize("k0_best", (False, True))
@pytest.mark.parametrize("killed", ("", "d", "x", "dx"))
@pytest.mark.parametrize("mirror", (0, 1))
def test_better_sharer_that_died_does_not_block_a_reprieve(mirror, killed, k0_best, trial):
    # K2, L, K0, Kx. With mirror 0, K2 beats L through b and Kx shares a.
    chi2_k2 = 250 if k0_best else 150
    if mirror:
        entries = [(44, A1, B2, -1, 7, chi2_k2), (46, A1, B1, 0, 6, 60),
                   (48, A2, B3, -1, 7, 200), (50, A2, B1, 1, 7, 300)]
        segments = dict(d=(1, B2), x=(1, B3))
    else:
        entries = [(44, A2, B1, -1, 7, chi2_k2), (46, A1, B1, 0, 6, 60),
                   (48, A3, B2, -1, 7, 200), (50, A1, B2, 1, 7, 300)]
        segments = dict(d=(0, A2), x=(0, A3))
    kills = [(54,) + segments[name] for name in killed]
    due = {"": {31: 2 if k0_best else 0}, "d": {31: 2, 32: 1}, "x": {31: 0, 33: 3},
           "dx": {33: 3}}[killed]
    check_pins(run(entries, kills, trial), entries, due)


# A LIVE CANDIDATE BESIDE TWO LOSERS OF ITS STAMP

# With C first and newer killers, both losers are still live when the second
# of them arrives, so the scheduler drops C as the third and worst item of the
# slot. This is the third-item loss of the output section, a listed miss.
THIRD_ITEM = pytest.mark.xfail(strict=True, reason="third item dropped before both kept items die")


@pytest.mark.parametrize("trial", (0, 1))
@pytest.mark.parametrize("shared", range(4))
@pytest.mark.parametrize("order", ("older killers", "newer killers",
                                   pytest.param("C first, newer killers", marks=THIRD_ITEM),
                                   "C first, older killers"))
def test_live_candidate_beside_two_losers(order, shared, trial):
    # Entry cycles of L1, L2, K1, K2 and C, and the killers' stamp
    cycles, stamp = {"older killers": ((46, 50, 44, 48, 52), -1),
                     "newer killers": ((46, 48, 50, 52, 54), 1),
                     "C first, newer killers": ((48, 50, 52, 54, 46), 1),
                     "C first, older killers": ((50, 54, 48, 52, 46), -1)}[order]
    chi2_k = (150 + 100 * trial, 250 - 100 * trial)
    entries = [(cycles[0], A1, B1, 0, 6, 100 + 40 * trial),
               (cycles[1], A2, B2, 0, 6, 180 - 50 * trial)]
    for n in range(2):
        entries.append((cycles[2 + n], K1 + n, B1 + n, stamp, 7, chi2_k[n]) if shared >> n & 1
                       else (cycles[2 + n], A1 + n, K1 + n, stamp, 7, chi2_k[n]))
    entries.append((cycles[4], A3, B3, 0, 6, 2000 + 50 * (shared & 1)))
    due = {32: 4, 32 + stamp: 2 if chi2_k[0] < chi2_k[1] else 3}
    check_pins(run(entries, trial=trial + 2 * shared), entries, due)


# A WORSE SHARER OF A REPRIEVED LOSER

@pytest.mark.parametrize("trial", (0, 1))
@pytest.mark.parametrize("kill", (False, True))
@pytest.mark.parametrize("mirror", (0, 1))
@pytest.mark.parametrize("m_stamp", (-1, 0, 1))
@pytest.mark.parametrize("k1_first", (False, True))
def test_worse_sharer_of_a_reprieved_loser_stays_dead(k1_first, m_stamp, mirror, kill, trial):
    # L, K1, M. K1 beats L through a, or b when mirrored, and M shares the other.
    k1_stamp = -1 if k1_first else 0
    k1_cycle = 44 if k1_first else 48
    chi2_m = 2000 + 100 * trial
    entries = [(46, A1, B1, 0, 6, 100 + 100 * trial)]
    if mirror:
        entries += [(k1_cycle, K1, B1, k1_stamp, 7, 150), (50, A1, B2, m_stamp, 6, chi2_m)]
    else:
        entries += [(k1_cycle, A1, K1, k1_stamp, 7, 150), (50, A2, B1, m_stamp, 6, chi2_m)]
    kills = [(54, 0 if mirror else 1, K1)] if kill else []
    if kill:
        due = {32: 0}
    elif m_stamp == k1_stamp:
        due = {32 + k1_stamp: 1}
    else:
        due = {32 + k1_stamp: 1, 32 + m_stamp: 2}
    check_pins(run(entries, kills, trial), entries, due)


# CHAINS OF THREE

@pytest.mark.parametrize("trial", (0, 1))
@pytest.mark.parametrize("mirror", (0, 1))
@pytest.mark.parametrize("kill", (None, 46, 50, 56, 58))
def test_chain_through_newer_losers(kill, mirror, trial):
    # K beats L1, L2 shares L1's other segment and L3 shares L2's. A kill in
    # cycle 57 or later comes after K's reading and does not count for it.
    if mirror:
        entries = [(44, K1, B1, -1, 7, 150), (46, A1, B1, 0, 6, 100), (48, A1, B2, 1, 6, 1000),
                   (50, A2, B2, 2, 6, 2000)]
    else:
        entries = [(44, A1, K1, -1, 7, 150), (46, A1, B1, 0, 6, 100), (48, A2, B1, 1, 6, 1000),
                   (50, A2, B2, 2, 6, 2000)]
    kills = [] if kill is None else [(kill, 0 if mirror else 1, K1)]
    due = {None: {31: 0, 33: 2}, 46: {32: 1, 34: 3}, 50: {32: 1, 34: 3}, 56: {32: 1, 34: 3},
           58: {31: 0, 32: 1, 34: 3}}[kill]
    check_pins(run(entries, kills, trial), entries, due)


@pytest.mark.parametrize("trial", (0, 1))
@pytest.mark.parametrize("mirror", (0, 1))
@pytest.mark.parametrize("kill", (None, 46, 50, 56, 58))
def test_chain_through_an_older_sharer(kill, mirror, trial):
    # O (stamp s - 2) is worse than L, K beats L and P shares O's other
    # segment. The readings of O and K are in cycles 55 and 57.
    if mirror:
        entries = [(44, A1, B2, -2, 6, 2000), (46, K1, B1, -1, 7, 150)]
    else:
        entries = [(44, A2, B1, -2, 6, 2000), (46, A1, K1, -1, 7, 150)]
    entries += [(48, A1, B1, 0, 6, 100), (50, A2, B2, 1, 6, 2500)]
    kills = [] if kill is None else [(kill, 0 if mirror else 1, K1)]
    due = {None: {30: 0, 31: 1}, 46: {32: 2, 33: 3}, 50: {32: 2, 33: 3}, 56: {30: 0, 32: 2, 33: 3},
           58: {30: 0, 31: 1, 32: 2, 33: 3}}[kill]
    check_pins(run(entries, kills, trial), entries, due)
