#!/usr/bin/env python3
# ==============================================================================
# scan_report.py  Scan chain lengths, clock trees and lockups
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--chains", dest="count", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        description = json.load(handle)

    failures = []
    chains = description["chains"]
    if len(chains) != args.count:
        failures.append(f"{len(chains)} chains, {args.count} expected")

    print(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'inverted':>9}  trees")
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        lockups = [element for element in chain["elements"] if element["kind"] == "lockup"]
        trees = []
        for element in flops:
            if not trees or trees[-1][0] != element["tree"]:
                trees.append([element["tree"], 0])
            trees[-1][1] += 1
        order = ", ".join(f"{tree} {count}" for tree, count in trees)
        print(f"{chain['index']:<6} {len(flops):>6} {len(lockups):>8} "
              f"{str(chain['output_inverted']).lower():>9}  {order}")

        if len(flops) != chain["length"]:
            failures.append(f"chain {chain['index']} lists {len(flops)} flops, length says {chain['length']}")
        if len(flops) > args.max_length:
            failures.append(f"chain {chain['index']} has {len(flops)} flops, over {args.max_length}")
        if len(lockups) != len(trees) - 1:
            failures.append(f"chain {chain['index']} changes tree {len(trees) - 1} times "
                            f"with {len(lockups)} lockup latches")
        if flops and "stage1_q" in flops[-1]["instance"]:
            failures.append(f"chain {chain['index']} ends on a synchronizer's first stage")
        for position, element in enumerate(flops):
            if element["inverted"] != bool(position % 2):
                failures.append(f"chain {chain['index']} position {position} has the wrong inversion")
                break

    total = sum(chain["length"] for chain in chains)
    print(f"total  {total:>6}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
