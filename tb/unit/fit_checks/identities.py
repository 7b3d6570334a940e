import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dttp import slfit  # noqa: E402
from dttp.laterality import TIME_WINDOW  # noqa: E402

checks = 0
errors = 0


def fail(text):
    print("ERROR " + text)
    print("RESULT fail errors=1 checks=%d" % checks)
    sys.exit(1)


def compare(name, rtl, model, inputs):
    global checks, errors
    wrong = np.flatnonzero(rtl != model)
    checks += 1
    if wrong.size:
        errors += 1
        first = wrong[0]
        print("ERROR %s: %d of %d inputs differ, first %s gives %d against %d"
              % (name, wrong.size, rtl.size, inputs(first), rtl[first], model[first]))
    else:
        print("%s: %d inputs agree" % (name, rtl.size))


def find(pattern, text, what):
    found = re.findall(pattern, text)
    if len(found) != 1:
        fail("no single %s in the fit" % what)
    return found[0]


def width(name):
    pattern = r"\[(\d+):0\]\s+(?:\w+\s*,\s*)*" + name + r"\b"
    return int(find(pattern, fit_source, "declaration of " + name)) + 1


def low_bit(target, source):
    return int(find(target + r"\s*(?:<=|=)\s*" + source + r"\[\d+:(\d+)\]", fit_source,
                    "%s taken from %s" % (target, source)))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


fit_source = Path(sys.argv[1]).read_text()

# T0 PATH
# s = S_t + 84 is the time sum over y'. The time path keeps the low bits of s
# and a flag that s lies within them, U = 3 s, c = carry of U[5:0] + 4, and
# t0_rel = (U + (({U, c} + {U >> 6, c}) >> 7)) >> 9, each step at its width.
offset = slfit.T0_DENOMINATOR // 2
near_high, near_low, near_sign = map(int, find(
    r"near_t\s*=\s*sum_t\[(\d+):(\d+)\]\s*==\s*\{\d+\{sum_t\[(\d+)\]\}\}", fit_source, "near flag"))
if near_high != width("sum_t") - 1 or near_low != near_sign:
    fail("near flag does not test the top bits of sum_t")
near_bits = near_sign + 1
carry_high, carry_low = map(int, find(r"carry_t\s*=\s*&s4_ut\[(\d+):(\d+)\]", fit_source, "rounding carry"))
carry_mask = (1 << (carry_high + 1)) - (1 << carry_low)

s = np.arange(-(1 << (width("sum_t") - 1)), 1 << (width("sum_t") - 1), dtype=np.int64)
near = (s >= -(1 << (near_bits - 1))) & (s < 1 << (near_bits - 1))
u = wrap(3 * wrap(s, near_bits), width("s4_ut"))
c = ((u & carry_mask) == carry_mask).astype(np.int64)
wide = wrap(((u << 1) | c) + (((u >> 6) << 1) | c), width("wide_t"))
vt = wrap(wide >> low_bit("s5_vt", "wide_t"), width("s5_vt"))
wt = wrap(u + vt, width("wt"))
t0_rel = wrap(wrap(wt >> low_bit("t0_rel", "wt"), width("t0_rel")), width("s6_t0_rel"))

t0_model = slfit.scale(s - offset, slfit.T0_SCALE, slfit.T0_SHIFT)
compare("t0 of a near sum", t0_rel[near], t0_model[near], lambda k: "S_t %d" % (s[near][k] - offset))

# A sum outside the flag's range must fail the model's drift check for any drift limits.
accepted = (t0_model >= -(TIME_WINDOW + slfit.DRIFT_MARGIN)) & (t0_model <= slfit.DRIFT_MARGIN)
compare("far sum rejected", accepted[~near].astype(np.int64), np.zeros((~near).sum(), dtype=np.int64),
        lambda k: "S_t %d" % (s[~near][k] - offset))

# SLOPE
# (63 S + (3 S >> 9) + 2^12) >> 13 as ((S + (r >> 6)) >> 6 + 1) >> 1 with
# r = (3 S >> 9) - S, saturated to 13 bits from bits 15 to 13 and the carry
# of the low 12.
sm = np.arange(-(1 << (width("s4_sm") - 1)), 1 << (width("s4_sm") - 1), dtype=np.int64)
triple = wrap(3 * sm, width("triple_m"))
third = int(find(r"\{\d+\{triple_m\[\d+\]\}\}, triple_m\[\d+:(\d+)\]", fit_source, "3 S_m >> 9"))
r = wrap(wrap(triple >> third, width("triple_m") - third) - sm, width("slope_r"))
r6 = wrap(r >> low_bit("s5_r", "slope_r"), width("s5_r"))
q = wrap(sm + r6, width("q"))
x = (q >> low_bit("s6_q", "q")) & ((1 << width("s6_q")) - 1)
low = ((x >> 1) & 0xFFF) + (x & 1)
top = ((x >> 13) + (low >> 12)) & 7
high = (top & 4 == 0) & (top & 3 != 0)
deep = (top & 4 != 0) & (top & 3 != 3)
slope = np.where(high, 0x0FFF, np.where(deep, 0x1000, ((top & 1) << 12) | (low & 0xFFF)))

limit = 1 << 12
slope_model = np.clip(slfit.scale(sm, slfit.SLOPE_SCALE, slfit.SLOPE_SHIFT), -limit, limit - 1) & 0x1FFF
compare("slope", slope, slope_model, lambda k: "S_m %d" % sm[k])

# DRIFT LIMITS
# The model accepts t0_rel - max(d) >= -(window + margin) and t0_rel - min(d)
# <= margin. The fit moves the limits by two constants in stage 3 and reads
# the signs of two differences of t0_wide's width.
early_constant, late_constant = map(int, find(
    r"\.c\(\{\d+'d(\d+), 1'b0, \d+'d(\d+),", fit_source, "pair of drift constants"))
drift_bits = width("t0_wide")
t0 = np.arange(-(1 << (width("s6_t0_rel") - 1)), 1 << (width("s6_t0_rel") - 1), dtype=np.int64)

t0_max, largest = np.meshgrid(t0, np.arange(0, 513, dtype=np.int64))
late = wrap(largest - late_constant, width("s3_late"))
rtl = (wrap(t0_max - late, drift_bits) >= 0).astype(np.int64).ravel()
model = (t0_max >= largest - TIME_WINDOW - slfit.DRIFT_MARGIN).astype(np.int64).ravel()
compare("drift limit of max(d)", rtl, model,
        lambda k: "t0_rel %d, max(d) %d" % (t0_max.ravel()[k], largest.ravel()[k]))

t0_min, smallest = np.meshgrid(t0, np.arange(-512, 1, dtype=np.int64))
early = wrap(smallest + early_constant, width("s3_early"))
rtl = (wrap(t0_min - early, drift_bits) < 0).astype(np.int64).ravel()
model = (t0_min <= smallest + slfit.DRIFT_MARGIN).astype(np.int64).ravel()
compare("drift limit of min(d)", rtl, model,
        lambda k: "t0_rel %d, min(d) %d" % (t0_min.ravel()[k], smallest.ravel()[k]))

if errors:
    print("RESULT fail errors=%d checks=%d" % (errors, checks))
    sys.exit(1)
print("RESULT pass checks=%d" % checks)
