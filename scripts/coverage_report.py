#!/usr/bin/env python3
"""Line coverage of the RTL per file from a verilator_coverage lcov file."""

import argparse
import collections
import pathlib
import re
import sys


def read_info(path):
    lines = collections.defaultdict(dict)
    source = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text.startswith("SF:"):
            source = text[3:]
        elif text.startswith("DA:"):
            if source is None:
                raise SystemExit("%s:%d: line count outside a file record" % (path, number))
            line, count = text[3:].split(",")[:2]
            # A line that holds several blocks counts as covered if any is hit
            lines[source][int(line)] = max(lines[source].get(int(line), 0), int(count))
        elif text == "end_of_record":
            source = None
        elif not text.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "FNDA:")) and text:
            raise SystemExit("%s:%d: unreadable line '%s'" % (path, number, text))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", type=pathlib.Path)
    parser.add_argument("--threshold", type=float, default=90.0, help="percent of lines")
    parser.add_argument("--sources", type=pathlib.Path, nargs="+", required=True,
                        help="RTL files that must all appear in the coverage data")
    args = parser.parse_args()

    if not args.info.is_file():
        print("coverage: FAIL, %s missing" % args.info)
        return 1
    lines = read_info(args.info)
    wanted = [str(p) for p in args.sources]
    # Verilator counts lines of procedural code only, so a file of instances
    # and continuous assignments has no data. Any other file without data
    # was not run.
    procedural = {p for p in wanted if re.search(r"\b(always\w*|initial)\b", pathlib.Path(p).read_text())}
    missing = [p for p in wanted if p not in lines and p in procedural]

    total_hit = total_found = 0
    rows = []
    for path in wanted:
        counts = lines.get(path, {})
        hit = sum(1 for c in counts.values() if c > 0)
        total_hit += hit
        total_found += len(counts)
        rows.append((path, hit, len(counts)))

    print("%-40s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
    for path, hit, found in rows:
        if found:
            percent = "%6.1f%%" % (100.0 * hit / found)
        else:
            percent = "   none" if path in procedural else "   none, no procedural code"
        print("%-40s %7d %7d %s" % (path, found, hit, percent))
    percent = 100.0 * total_hit / total_found if total_found else 0.0
    print("%-40s %7d %7d %6.1f%%" % ("total", total_found, total_hit, percent))
    for path in missing:
        print("coverage: no data for %s" % path)
    met = not missing and total_found > 0 and percent >= args.threshold
    print("coverage: %s, %.1f%% of %d RTL lines against %.0f%%"
          % ("met" if met else "MISSED", percent, total_found, args.threshold))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
