"""Global coordinates: two piecewise-linear arctangents per item."""

import math

import numpy as np

from . import geometry
from .core import Unit, signed
from .formats import pack_primitive

LATENCY = 4                 # coordinate item on the input in cycle k leaves in cycle k + 4

# TABLE GEOMETRY
# A row holds {A[17:0], B[17:0]}. The row address is {chamber, top 8 bits of the input},
# and the low bits select the point inside the segment.
COEFF_BITS = 18
ROWS = 512
SEGMENTS = 256
POSITION_BITS = 18
POSITION_STEP_BITS = 10     # d = position[9:0]
POSITION_SHIFT = 17         # y = A + (B * d >> 17)
SLOPE_BITS = 13
SLOPE_STEP_BITS = 5         # d = slope[4:0]
SLOPE_SHIFT = 10
FRACTION_BITS = 3           # y counts 2^-16 rad
PHI_BITS = 13               # 2^-13 rad
BENDING_BITS = 11           # 2^-9 rad
PHI_ROUND_SHIFT = 3
BENDING_ROUND_SHIFT = 7


def chamber_constants(image, group, chamber):
    """Radius and sector-centre x of one chamber, both in position counts."""
    if image == "phi":
        layout = geometry.PHI_CHAMBERS[group]
        cells_key = "phi_cells"
    else:
        layout = geometry.THETA_CHAMBERS[2 * group + chamber]
        cells_key = "theta_cells"
    station = geometry.STATIONS[layout["station"]]
    cells = station[cells_key]
    centre = geometry.HALF_CELL * cells - geometry.HALF_CELL // 2 + layout.get("sector_offset", 0)
    return station["radius"], centre


# EXACT FUNCTIONS, y UNITS (2^-16 rad)

def exact_position_angle(position, radius, centre):
    return np.arctan((np.asarray(position, dtype=np.float64) - centre) / radius) * 2.0 ** 16


def exact_slope_angle(slope):
    return np.arctan(np.asarray(slope, dtype=np.float64) / 1024.0) * 2.0 ** 16


# COEFFICIENT FIT

def fit_segments(function, step_bits, shift, input_bits):
    """Minimax A and B per segment of a function given in y units.

    B is tried around the secant slope, and A centres the residual of the
    floor-shifted product. Returns two int arrays of SEGMENTS entries.
    """
    width = 1 << step_bits
    d = np.arange(width, dtype=np.int64)
    a_out = np.zeros(SEGMENTS, dtype=np.int64)
    b_out = np.zeros(SEGMENTS, dtype=np.int64)
    for row in range(SEGMENTS):
        start = signed(row, 8) << step_bits
        target = function(start + d)
        secant = (target[-1] - target[0]) / (width - 1) * (1 << shift)
        best = None
        for b in range(int(math.floor(secant)) - 2, int(math.floor(secant)) + 4):
            product = (b * d) >> shift
            residual = target - product
            a = int(np.floor((residual.max() + residual.min()) / 2 + 0.5))
            error = np.abs(residual - a).max()
            if best is None or error < best[0]:
                best = (error, a, b)
        _, a_out[row], b_out[row] = best
    limit = 1 << (COEFF_BITS - 1)
    assert np.all(np.abs(a_out) < limit) and np.all(np.abs(b_out) < limit)
    return a_out, b_out


def position_table(image, group):
    """512 rows of (A, B): chamber 0 of the group, then chamber 1 (zero in phi)."""
    a = np.zeros(ROWS, dtype=np.int64)
    b = np.zeros(ROWS, dtype=np.int64)
    chambers = 1 if image == "phi" else 2
    for chamber in range(chambers):
        radius, centre = chamber_constants(image, group, chamber)
        rows = slice(chamber * SEGMENTS, (chamber + 1) * SEGMENTS)
        a[rows], b[rows] = fit_segments(lambda x: exact_position_angle(x, radius, centre),
                                        POSITION_STEP_BITS, POSITION_SHIFT, POSITION_BITS)
    return a, b


def slope_table():
    a_half, b_half = fit_segments(exact_slope_angle, SLOPE_STEP_BITS, SLOPE_SHIFT, SLOPE_BITS)
    return np.concatenate([a_half, a_half]), np.concatenate([b_half, b_half])


_TABLES = {}


def tables(image, group):
    key = (image, group)
    if key not in _TABLES:
        _TABLES[key] = (position_table(image, group), slope_table())
    return _TABLES[key]


# DATAPATH

def interpolate(table, chamber, value, input_bits, step_bits, shift):
    """y = A + (B * d >> shift) on integer arrays or scalars."""
    a, b = table
    value = np.asarray(value, dtype=np.int64)
    raw = value & ((1 << input_bits) - 1)
    row = (chamber << 8) | (raw >> step_bits)
    d = raw & ((1 << step_bits) - 1)
    return a[row] + ((b[row] * d) >> shift)


def clamp(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def position_y(image, group, chamber, position):
    return interpolate(tables(image, group)[0], chamber, position,
                       POSITION_BITS, POSITION_STEP_BITS, POSITION_SHIFT)


def slope_y(image, group, chamber, slope):
    return interpolate(tables(image, group)[1], chamber, slope,
                       SLOPE_BITS, SLOPE_STEP_BITS, SLOPE_SHIFT)


def phi_from_y(y_position):
    return clamp((np.asarray(y_position) + (1 << (PHI_ROUND_SHIFT - 1))) >> PHI_ROUND_SHIFT,
                 PHI_BITS)


def bending_from_y(y_slope, y_position):
    difference = np.asarray(y_slope) - np.asarray(y_position)
    return clamp((difference + (1 << (BENDING_ROUND_SHIFT - 1))) >> BENDING_ROUND_SHIFT,
                 BENDING_BITS)


def convert(image, group, chamber, position, slope):
    """Return (phi in 2^-13 rad, bending in 2^-9 rad) as the RTL computes them."""
    y_position = position_y(image, group, chamber, position)
    y_slope = slope_y(image, group, chamber, slope)
    return int(phi_from_y(y_position)), int(bending_from_y(y_slope, y_position))


def primitive_word(image, group, item):
    phi, bending = convert(image, group, item["chamber"], item["position"], item["slope"])
    t0 = item["t0"]
    return pack_primitive(item["quality"], item["chamber"], (t0 >> 5) & 0x7F, t0 & 0x1F,
                          phi, bending)


class GlobalCoords(Unit):
    """Fixed-latency conversion of coordinate items into primitive items."""

    def __init__(self, image, group, bx_at_release=0):
        self.image = image
        self.group = group
        self.bx_at_release = bx_at_release
        self.stages = [None] * LATENCY
        self.counters = dict(converted=0)
        tables(image, group)

    def clock(self, cycle, item=None):
        outputs = dict(item=self.stages[-1])
        moving = [item] + self.stages[:-1]
        entry = moving[0]
        if entry is not None:
            self.counters["converted"] += 1
            moving[0] = dict(slot=primitive_word(self.image, self.group, entry),
                             chi2=entry["chi2"], stamp=entry["stamp"], ids=entry["ids"],
                             uses=entry["uses"], cid=entry["cid"])
        self.stages = moving
        return outputs
