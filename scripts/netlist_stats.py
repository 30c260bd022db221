#!/usr/bin/env python3
# ==============================================================================
# netlist_stats.py  Cell, flop and threshold-voltage counts of a netlist
# ==============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR  = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flop-limit", type=int)
    parser.add_argument("--slvt-limit", type=float, help="largest SLVT share in percent")
    args = parser.parse_args()

    masters = collections.Counter()
    flavours = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                masters[match.group(1)] += 1
                flavours[FLAVOUR[match.group(2)]] += 1

    cells = sum(masters.values())
    if cells == 0:
        sys.exit(f"netlist_stats: no kit cells found in {args.netlist}")
    flops = sum(count for name, count in masters.items() if name.startswith(("DFF", "SDF")))
    latches = sum(count for name, count in masters.items() if name.startswith(("DLL", "DHL")))
    gates = sum(count for name, count in masters.items() if name.startswith("ICG"))
    slvt_share = 100.0 * flavours["SLVT"] / cells

    print(f"{'netlist':<16} {args.netlist}")
    print(f"{'cells':<16} {cells:>8}")
    print(f"{'flops':<16} {flops:>8}")
    print(f"{'latches':<16} {latches:>8}")
    print(f"{'clock_gates':<16} {gates:>8}")
    for flavour in ("RVT", "LVT", "SLVT"):
        share = 100.0 * flavours[flavour] / cells
        print(f"{flavour.lower() + '_cells':<16} {flavours[flavour]:>8}  {share:5.1f} %")
    print(f"{'largest masters':<16}")
    for name, count in masters.most_common(8):
        print(f"  {name:<28} {count:>8}")

    failed = False
    if args.flop_limit is not None and flops > args.flop_limit:
        print(f"FAIL flops {flops} over the budget of {args.flop_limit}")
        failed = True
    if args.slvt_limit is not None and slvt_share > args.slvt_limit:
        print(f"FAIL SLVT share {slvt_share:.1f} % over {args.slvt_limit} %")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
