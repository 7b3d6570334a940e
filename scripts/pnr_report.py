#!/usr/bin/env python3
"""Summarize a nextpnr run: utilization, Fmax per clock, and a placement picture."""

import argparse
import json
import pathlib
import re
import struct
import sys
import zlib

TARGETS = {             # clock net pattern, target MHz
    "core_clk": 80.0, "rx_clk": 120.0, "tx_clk": 120.0, "eclk": 240.0,
    "bx_ref": 40.0, "bx_clk": 40.0, "sys_clk": 125.0, "sdram_rd": 125.0,
    "xtal": 125.0, "rgmii_rxc": 125.0,
}

COLOURS = [
    ("core.sl_pair", (220, 60, 60)), ("core.ghost", (240, 160, 30)),
    ("core.phi.chamber_pair", (60, 120, 220)), ("core.phi.chamber_back", (60, 190, 90)),
    ("core.theta", (60, 190, 90)), ("input_group", (150, 80, 200)),
    ("output_group", (200, 80, 160)), ("", (140, 140, 140)),
]


def target_of(clock):
    for pattern, mhz in TARGETS.items():
        if pattern in clock:
            return mhz
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for p in row for c in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def picture(routed, out, scale=4):
    design = json.loads(routed.read_text())
    module = next(iter(design["modules"].values()))
    spots = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        colour = next(c for prefix, c in COLOURS if name.startswith(prefix))
        spots.append((int(match.group(1)), int(match.group(2)), colour))
    if not spots:
        raise SystemExit("no placed cells in " + str(routed))
    columns = max(x for x, _, _ in spots) + 1
    rows = max(y for _, y, _ in spots) + 1
    pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    for x, y, colour in spots:
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(out, columns * scale, rows * scale, pixels)


def placement_estimates(log):
    """Wire length and clock estimates that nextpnr logs after placement."""
    lines = []
    legalised = re.findall(r"HPWL after legalise: ([\d.]+)", log)
    annealed = re.findall(r"at iteration #\d+: temp = [\d.]+, timing cost = \d+, wirelen = (\d+)", log)
    placed = log.split("SA placement time")
    placed = [placed[0]] + [part.split("Info: Routing")[0] for part in placed[1:]]
    lines.append("HPWL after the last legalisation %d" % float(legalised[-1]) if legalised
                 else "missing: no legalisation figure in the log")
    lines.append("wire length after annealing %d" % int(annealed[-1]) if annealed
                 else "missing: no annealing figure in the log")
    clocks = re.findall(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz", placed[1]) if len(placed) > 1 else []
    if not clocks:
        lines.append("missing: no clock estimate after placement in the log")
    for clock, achieved in clocks:
        target = target_of(clock)
        lines.append("%-40s %8s MHz  target %7s" % (clock[:40], achieved, "%.1f" % target if target else "?"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--image", default="PHI")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--placed-only", action="store_true",
                        help="the run stopped after placement: utilization and picture only")
    args = parser.parse_args()
    run = pathlib.Path(args.run)

    if args.placed_only:
        placed = run / "routed.json"
        if not placed.exists():
            print("no placed netlist: placement did not finish, see", run / "nextpnr.log")
            return 1
        report = json.loads((run / "report.json").read_text()) if (run / "report.json").exists() else {}
        lines = ["image %s, seed %s, placement only (no routing, no timing)" % (args.image, args.seed), "",
                 "utilization:"]
        for bel, use in sorted(report.get("utilization", {}).items()):
            if use["used"]:
                lines.append("  %-12s %7d / %7d  %5.1f%%" % (bel, use["used"], use["available"],
                                                           100.0 * use["used"] / use["available"]))
        estimates = placement_estimates((run / "nextpnr.log").read_text(errors="replace"))
        lines += ["", "placement estimates:"] + ["  " + line for line in estimates]
        text = "\n".join(lines)
        (run / "summary.txt").write_text(text + "\n")
        print(text)
        picture(placed, run / "placement.png")
        print("placement picture:", run / "placement.png")
        return 1 if any(line.startswith("missing") for line in estimates) else 0

    report_path = run / "report.json"
    if not report_path.exists():
        print("no report: place and route did not finish, see", run / "nextpnr.log")
        return 1
    report = json.loads(report_path.read_text())

    lines = ["image %s, seed %s" % (args.image, args.seed), "", "utilization:"]
    for bel, use in sorted(report["utilization"].items()):
        if use["used"]:
            lines.append("  %-12s %7d / %7d  %5.1f%%" % (bel, use["used"], use["available"],
                                                       100.0 * use["used"] / use["available"]))
    lines += ["", "clocks:"]
    failed = 0
    for clock, fmax in sorted(report["fmax"].items()):
        achieved = fmax["achieved"]
        target = target_of(clock) or fmax.get("constraint")
        met = target is not None and achieved >= target
        failed += 0 if met else 1
        lines.append("  %-40s %8.2f MHz  target %7s  %s" % (clock[:40], achieved,
                                                             "%.1f" % target if target else "?",
                                                             "met" if met else "MISSED"))
    log = (run / "nextpnr.log").read_text(errors="replace")
    slack = re.findall(r"(?:Max|Min) (?:delay|hold).*", log)
    lines += [""] + ["  " + s for s in slack[-6:]]
    text = "\n".join(lines)
    (run / "summary.txt").write_text(text + "\n")
    print(text)

    if (run / "routed.json").exists():
        picture(run / "routed.json", run / "placement.png")
        print("placement picture:", run / "placement.png")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
