#!/usr/bin/env python3
"""Count the FF control sets of an ECP5 netlist and fail on small synchronous reset groups.

nextpnr-ecp5 places the eight FFs of a logic tile on one clock and one LSR
signal, and the two FFs of a slice on one CE signal. A synchronous reset
signal shared by only a few FFs therefore blocks the rest of a tile. The
flow folds the resets of fewer than --min-srst FFs into logic
(scripts/ecp5_flow.sh), and this check fails on any synchronous LSR signal
of fewer than half that many FFs. Half, because dfflegalize counts the users
of a reset signal over both polarities and the inverted users then get a
reset net of their own (an inverter LUT): the theta back ends' coordinate
registers clear seven FFs on the chamber select and seven on its inverse.
Asynchronous resets (the reset synchronisers) are counted and listed, not
failed. With --min-ce, the check also fails on any CE signal that drives
fewer FFs than that: the flow folds such enables into logic, so that the
two FFs of a slice can share their enable.
"""

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-srst", type=int, required=True)
    parser.add_argument("--min-ce", type=int, default=1)
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("control_sets: cannot read %s: %s" % (args.netlist, error))
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        sys.exit("control_sets: no single top module in %s" % args.netlist)

    lsr_groups = collections.defaultdict(list)
    ce_groups = collections.Counter()
    flops = 0
    for name, cell in modules[top]["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        conn = cell["connections"]
        for pin in ("CLK", "LSR", "CE"):
            if pin in conn and len(conn[pin]) != 1:
                sys.exit("control_sets: %s pin %s is not one bit" % (name, pin))
        lsr = conn.get("LSR", ["0"])[0]
        if lsr not in ("0", "x"):
            mode = cell["parameters"].get("SRMODE", "LSR_OVER_CE")
            lsr_groups[(conn["CLK"][0], lsr, mode)].append(name)
        ce = conn.get("CE", ["1"])[0]
        if ce not in ("1", "x"):
            ce_groups[(conn["CLK"][0], ce)] += 1
    if flops == 0:
        sys.exit("control_sets: %s has no TRELLIS_FF" % args.netlist)

    limit = (args.min_srst + 1) // 2
    small_sync = [(key, names) for key, names in lsr_groups.items()
                  if key[2] != "ASYNC" and len(names) < limit]
    small_async = [(key, names) for key, names in lsr_groups.items()
                   if key[2] == "ASYNC" and len(names) < limit]
    print("control_sets: %d FFs, %d LSR signals (%d synchronous under %d FFs, %d asynchronous under %d), "
          "%d CE signals (%d of one FF)"
          % (flops, len(lsr_groups), len(small_sync), limit, len(small_async), limit,
             len(ce_groups), sum(1 for n in ce_groups.values() if n == 1)))
    for key, names in sorted(small_async, key=lambda item: item[1][0]):
        print("control_sets: asynchronous LSR of %d FFs: %s" % (len(names), ", ".join(sorted(names))))
    for key, names in sorted(small_sync, key=lambda item: item[1][0])[:20]:
        print("control_sets: synchronous LSR of %d FFs: %s" % (len(names), ", ".join(sorted(names)[:4])))
    small_ce = sorted(key[1] for key, count in ce_groups.items() if count < args.min_ce)
    for net in small_ce[:20]:
        print("control_sets: CE signal %s drives fewer than %d FFs" % (net, args.min_ce))
    failures = []
    if small_sync:
        failures.append("%d synchronous LSR signals drive fewer than %d FFs" % (len(small_sync), limit))
    if small_ce:
        failures.append("%d CE signals drive fewer than %d FFs" % (len(small_ce), args.min_ce))
    if failures:
        sys.exit("control_sets: " + "; ".join(failures))


if __name__ == "__main__":
    main()
