#!/usr/bin/env python3
"""Write a long case with every SL stream at the link's full rate."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import write_cases  # noqa: E402
from dttp import geometry  # noqa: E402

BX_MHZ = 40.0
MUON_RATE = 0.05            # muons per chamber per BX


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", choices=["phi", "theta"])
    parser.add_argument("out", type=Path)
    parser.add_argument("--rows", type=int, default=8192)
    parser.add_argument("--offered", type=float, default=2.0, help="hits offered per BX per SL")
    parser.add_argument("--seed", type=int, default=131)
    parser.add_argument("--min-rate", type=float, default=0.999,
                        help="lowest hits sent per BX that every SL must reach")
    args = parser.parse_args()
    if args.rows % 8:
        parser.error("rows must be a multiple of 8")

    # A muon leaves four hits in each SL it crosses, and noise tops every SL
    # up to the offered rate. The sender sends one hit per BX and SL at most,
    # so an offered rate above one fills the link.
    case = write_cases.Case(f"{args.image}_rate", args.image, args.rows, args.seed,
                            f"muons at {MUON_RATE} per chamber per BX and noise, "
                            f"{args.offered} hits offered per BX per SL",
                            muon_rate=MUON_RATE, noise_per_sl=args.offered - 4 * MUON_RATE)
    event, sender, deframers, result = write_cases.write_case(case, args.out)

    # The link is full from the first BX of hits until the sender's queues
    # run dry after the last, so the rate is taken from hits sent in BX
    # LEAD_IN + 8 to rows - LEAD_OUT.
    first, last = write_cases.LEAD_IN + 8, args.rows - write_cases.LEAD_OUT
    streams = len(sender.sent)
    counts = [0] * streams
    for hit in event.hits:
        if hit.arrival is not None and first <= hit.arrival <= last:
            counts[hit.stream] += 1
    rates = [count / (last - first + 1) for count in counts]
    primitives = sum(1 for row in result.slots for slot in row if slot)
    lines = [
        f"case {case.name}: {args.rows} rows, rate taken over BX {first} to {last}",
        f"hits offered {len(event.hits)}, sent {sum(sender.sent)}, dropped by the sender {sum(sender.dropped)}",
        f"hits sent per BX per SL: mean {sum(rates) / streams:.4f}, lowest {min(rates):.4f} "
        f"({min(rates) * BX_MHZ:.2f} Mhits/s), over {streams} SLs",
        f"primitives expected {primitives}",
    ]
    met = min(rates) >= args.min_rate
    lines.append("rate: %s, every SL at %.3f hits per BX or more" % ("met" if met else "MISSED", args.min_rate))
    (args.out / "rate.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
