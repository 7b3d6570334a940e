import random
import re
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dttp import refit  # noqa: E402

checks = 0
errors = 0


def check(condition, text):
    global checks, errors
    checks += 1
    if not condition:
        errors += 1
        print("ERROR " + text)


def fail(text):
    print("ERROR " + text)
    print("RESULT fail errors=1 checks=%d" % checks)
    sys.exit(1)


def declared_width(source, name):
    found = re.findall(r"\[(\d+):0\]\s+(?:\w+\s*,\s*)*" + name + r"\b", source)
    if len(set(found)) != 1:
        fail("no single declaration of %s in the refit" % name)
    return int(found[0]) + 1


def row_values(source, name):
    # localparam NAME = m == 0 ? v0 : m == 1 ? v1 : v2
    found = re.search(r"localparam\s+" + name + r"\s*=\s*([^;]+);", source)
    if not found:
        fail("no localparam %s in the refit" % name)
    values, rest = [], found.group(1)
    for row in range(3):
        step = re.match(r"\s*m\s*==\s*(\d+)\s*\?\s*(\d+)\s*:(.*)", rest)
        if step and int(step.group(1)) == row:
            values.append(int(step.group(2)))
            rest = step.group(3)
        elif re.fullmatch(r"\s*\d+\s*", rest):
            values.append(int(rest))
        else:
            fail("cannot read localparam %s of the refit" % name)
    return values


def kept_slice(source, register, full):
    found = re.findall(register + r"\s*<=\s*" + full + r"\[(\d+):(\d+)\]", source)
    if len(found) != 1:
        fail("no single load of %s from %s in the refit" % (register, full))
    high, low = map(int, found[0])
    return high + 1, low


def signed_field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# WIDTHS FROM THE RTL
refit_source = Path(sys.argv[1]).read_text()
table_path = Path(sys.argv[2])

residual_bits = declared_width(refit_source, "four_y")
for name in ("t0_sum", "position_q", "offset_plus", "offset_minus"):
    check(declared_width(refit_source, name) == residual_bits,
          "%s is not %d bits like the lane operand" % (name, residual_bits))

value_bits = int(re.search(r"chamber_refit_product\s*#\(.*\.B_WIDTH\((\d+)\)", refit_source).group(1))
product_bits = int(re.search(r"chamber_refit_product\s*#\(.*\.P_WIDTH\((\d+)\)", refit_source).group(1))
pair_bits = row_values(refit_source, "PAIR")
half_bits = row_values(refit_source, "HALF")
full_bits = row_values(refit_source, "FULL")

# bits of each full sum that the refit keeps, and the shift to t0q, posq and slopef
kept = [kept_slice(refit_source, "t0_sum", "t0_full"),
        kept_slice(refit_source, "position_q", "position_full"),
        kept_slice(refit_source, "slope_f", "slope_full")]
shifts = [low for _, low in kept]
expected_shifts = [refit.COEFF_SHIFT[0] - refit.QUARTER, refit.COEFF_SHIFT[1] - refit.QUARTER,
                   refit.COEFF_SHIFT[2] - refit.SLOPE_FRACTION]
check(shifts == expected_shifts, "sum shifts %s differ from the model's %s" % (shifts, expected_shifts))

# Input rule: every hit value lies within +-(2^17 - 1), the multiplier operand less its most negative value.
hit_limit = (1 << (value_bits - 1)) - 1

# COMMITTED TABLE
words = [int(line, 16) for line in table_path.read_text().splitlines()
         if line.strip() and not line.startswith("//")]
if len(words) != refit.HALF_ROWS:
    fail("%s holds %d half rows, not %d" % (table_path.name, len(words), refit.HALF_ROWS))
bits = refit.COEFF_BITS
rows = [[[signed_field(words[2 * row + (hit >> 2)], bits * (4 * p + (hit & 3)), bits) for hit in range(8)]
         for p in range(3)] for row in range(refit.FOLDED_ROWS)]

# SUM TREE
# A field narrower than the one it feeds must hold its sum exactly. The t0 and
# position sums are kept modulo 2^(shift + residual bits), the slope exactly.
rounding = [1 << (shift - 1) for shift in shifts]
for p, name in enumerate(("t0", "position", "slope")):
    pair = max(abs(c[p][4 * half + 2 * k]) + abs(c[p][4 * half + 2 * k + 1])
               for c in rows for half in range(2) for k in range(2)) * hit_limit
    half_sum = max(sum(abs(v) for v in c[p][4 * half:4 * half + 4])
                   for c in rows for half in range(2)) * hit_limit
    full = max(sum(abs(v) for v in c[p]) for c in rows) * hit_limit + rounding[p]
    check(pair_bits[p] <= product_bits, "%s pair wider than a product" % name)
    if pair_bits[p] < half_bits[p]:
        check(pair < 1 << (pair_bits[p] - 1), "%s pair sum %d exceeds %d bits" % (name, pair, pair_bits[p]))
    if half_bits[p] < full_bits[p]:
        check(half_sum < 1 << (half_bits[p] - 1),
              "%s half sum %d exceeds %d bits" % (name, half_sum, half_bits[p]))
    if p == 2:
        check(full < 1 << (full_bits[p] - 1), "%s sum %d exceeds %d bits" % (name, full, full_bits[p]))
        check(kept[p][0] == full_bits[p], "slopef does not take the top bit of the slope sum")
    else:
        check(full_bits[p] >= shifts[p] + residual_bits,
              "%s sum of %d bits is short of %d" % (name, full_bits[p], shifts[p] + residual_bits))
    print("%-8s pair %.3g, half %.3g, full %.3g, widths %d, %d, %d"
          % (name, pair, half_sum, full, pair_bits[p], half_bits[p], full_bits[p]))

# RESIDUALS
# q_i = sum_j M_ij y_j plus the rounding of t0q, posq and slopef (half an LSB
# each, slopef scaled by |z| / 4096) and the floor of the slope term (below 1).
term_shift = refit.SLOPE_FRACTION - 1
z = [refit.layer_z2(hit) for hit in range(8)]
slack = Fraction(1, 2) + Fraction(1, 2) + Fraction(max(abs(v) for v in z), 2 << term_shift) + 1
scale = [Fraction(1, 1 << shift) for shift in shifts]
worst = (Fraction(0), None)
random.seed(1)
for mask, lat in refit.unfolded_patterns():
    row, mirrored = refit.fold(mask, lat)
    c = rows[row]
    hits = refit.present_hits(mask)
    singular = len({(lat >> hit) & 1 for hit in hits}) == 1
    check(not mirrored, "pattern %02x/%02x is mirrored" % (mask, lat))
    for p in range(3):
        check(all(c[p][hit] == 0 for hit in range(8) if singular or hit not in hits),
              "row %d has a coefficient for an absent hit or a singular pattern" % row)
    if singular:
        continue
    for i in hits:
        sign = 1 if (lat >> i) & 1 else -1
        m = [(1 << refit.QUARTER if i == j else 0) - sign * c[0][j] * scale[0] - c[1][j] * scale[1]
             - z[i] * c[2][j] * scale[2] / (1 << term_shift) for j in range(8)]
        total = sum(abs(v) for v in m)
        if total > worst[0]:
            worst = (total, (row, i, m))

        # the linear form against the model's residual arithmetic
        for _ in range(4):
            y = [random.randint(-hit_limit, hit_limit) if j in hits else 0 for j in range(8)]
            sums = [sum(c[p][j] * y[j] for j in range(8)) for p in range(3)]
            t0_q, position_q, slope_f = (refit.shift_round(sums[p], shifts[p]) for p in range(3))
            residual = (y[i] << refit.QUARTER) - (sign * t0_q + position_q + ((z[i] * slope_f) >> term_shift))
            check(abs(residual - sum(v * w for v, w in zip(m, y))) <= slack,
                  "row %d hit %d: residual %d off the linear form" % (row, i, residual))

total, (row, hit, m) = worst
bound = total * hit_limit + slack
limit = (1 << (residual_bits - 1)) - 1
print("largest sum |M_ij| %.4f at row %d hit %d, |q| below %.0f, limit %d (%d bits)"
      % (total, row, hit, bound, limit, residual_bits))
check(bound <= limit, "residual bound %.0f exceeds %d bits" % (bound, residual_bits))

if errors:
    print("RESULT fail errors=%d checks=%d" % (errors, checks))
    sys.exit(1)
print("RESULT pass checks=%d" % checks)
