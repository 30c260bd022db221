#!/usr/bin/env python3
"""Delay that each top-level pin needs for the block to meet shift hold flat.

Reads the tables of flat_hold_table.tcl in one folder: hold_shift_slow,
hold_shift_typical and hold_shift_fast (keys under the hold target at that
corner, with their worst hold slack and, for a top endpoint reached from a
partition, the branch pin where the partition's paths enter the top's
logic) and hold_func_slow (the setup slack in func at SS at each key's
reference pin and branch). For each key, the delay at SS that brings it to
the hold target at every corner where it is listed takes a delay cell's
delay at TT and FF as a share of its delay at SS. The shares are set under
those of the kit's delay cells in their Liberty tables at mid slew and load
(TT 0.65 to 0.70, FF 0.45 to 0.52): in run T18, four line inputs whose
cells had been sized with an FF share of 0.45 came out 0.5 to 1.5 ps short
at FF. Only keys under the trigger at some corner take delay: flat timing
of run T18 listed 652 keys under +10 ps at FF, most of them holding by 5 to
10 ps, and a cell on each would cost area and reroutes for no miss. Setup
in shift is not bounded here: flat timing of T18 left at least 555 ps of
it at SS, more than the longest chain of the stage.

Writes the need table that the top's stage eco_flat_hold.tcl reads (key,
kind, need at SS, func setup at SS at the key, branch and its func setup;
the stage takes the branch where no chain fits at the key). Endpoints whose
paths run inside one partition are counted, and listed where they miss,
since no delay at the top reaches them. Exits 1 on a missing or unparsed
table, or a key without a func setup row.
"""
import argparse
import pathlib
import sys

SHARE = {"slow": 1.0, "typical": 0.60, "fast": 0.40}


def setup_value(text):
    return None if text == "none" else float(text)


def read_table(path, mode):
    rows = {}
    inside = {}
    if not path.exists():
        sys.exit(f"flat_hold_need: no table {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"flat_hold_need: unparsed line {number} of {path}: {line}")
        key, kind, hold, third, fourth = fields
        try:
            if kind == "inside":
                inside[key] = float(hold)
                continue
            if kind not in ("top", "partition"):
                raise ValueError(kind)
            if mode == "func":
                # key, kind, -, setup at the reference pin, setup at the branch
                branch_setup = None if fourth in ("-", "none") else float(fourth)
                rows[key] = (kind, setup_value(third), fourth != "-", branch_setup)
            else:
                # key, kind, hold slack, reference pin, branch
                rows[key] = (kind, float(hold), third, fourth)
        except ValueError:
            sys.exit(f"flat_hold_need: unparsed line {number} of {path}: {line}")
    return rows, inside


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--hold-target", type=float, default=10.0)
    parser.add_argument("--trigger", type=float, default=3.0,
                        help="keys under this hold slack at some corner take delay (ps)")
    parser.add_argument("--need-table", type=pathlib.Path,
                        help="write the need at SS of each key here (eco_flat_hold.tcl reads it)")
    args = parser.parse_args()

    shift = {}
    inside = {}
    for corner in SHARE:
        shift[corner], inside[corner] = read_table(args.folder / f"hold_shift_{corner}.table", "shift")
    func, _ = read_table(args.folder / "hold_func_slow.table", "func")

    keys = sorted(set().union(*(set(rows) for rows in shift.values())))
    under = {}
    for key in keys:
        listed = {c: shift[c][key] for c in SHARE if key in shift[c]}
        kind = next(iter(listed.values()))[0]
        branch = next(iter(listed.values()))[3]
        if key not in func:
            sys.exit(f"flat_hold_need: {key} has no func setup row")
        holds = {c: row[1] for c, row in listed.items()}
        if min(holds.values()) >= args.trigger:
            continue
        need = max(max(0.0, (args.hold_target - holds[c]) / SHARE[c]) for c in holds)
        _, setup, has_branch, branch_setup = func[key]
        if has_branch != (branch != "-"):
            sys.exit(f"flat_hold_need: {key} has a branch in one table and none in the other")
        under[key] = (kind, holds, need, setup, branch, branch_setup)

    print(f"keys listed under {args.hold_target:.0f} ps at some corner   {len(keys)}")
    print(f"keys under the trigger of {args.trigger:.0f} ps, taking delay   {len(under)}")
    for corner in SHARE:
        failing = [k for k, row in shift[corner].items() if row[1] < 0.0]
        worst = min([row[1] for row in shift[corner].values()] + list(inside[corner].values()) or [float("nan")])
        print(f"shift hold {corner:<8}  {len(shift[corner]):4d} keys listed, {len(failing):4d} miss,"
              f" {len(inside[corner]):3d} endpoints inside a partition, worst {worst:7.1f} ps")
    # Endpoints inside a partition are listed only where they miss.
    for corner in SHARE:
        for end, slack in sorted(inside[corner].items(), key=lambda item: item[1]):
            if slack < 0.0:
                print(f"  misses inside a partition at {corner}: {end} {slack:.1f} ps")

    def text(value):
        return "none" if value is None else f"{value:.1f}"

    if args.need_table:
        with open(args.need_table, "w") as table:
            table.write(f"# flat_hold_need.py: delay needed at SS by each top-level pin under {args.trigger} ps of\n"
                        f"# shift hold flat at some corner, to reach {args.hold_target} ps at SS, TT and FF"
                        f" (shares {SHARE['typical']} and {SHARE['fast']})\n"
                        "# key\tkind\tneed\tfunc setup at SS at the key\tbranch\tfunc setup at SS at the branch\n")
            for key, (kind, holds, need, setup, branch, branch_setup) in under.items():
                branch_text = "-" if branch == "-" else text(branch_setup)
                table.write(f"{key}\t{kind}\t{need:.1f}\t{text(setup)}\t{branch}\t{branch_text}\n")
    for key, (kind, holds, need, setup, branch, branch_setup) in sorted(under.items(), key=lambda item: -item[1][2])[:12]:
        hold_text = " ".join(f"{c[0].upper()} {holds[c]:6.1f}" if c in holds else f"{c[0].upper()}      -" for c in SHARE)
        print(f"  {key:<50} {kind:<9} {hold_text}  need {need:6.1f}  setup {text(setup):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
