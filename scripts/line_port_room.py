#!/usr/bin/env python3
"""Delay that each line input would need at the top to meet shift hold flat.

Reads the tables of line_port_room.tcl for mode shift at SS, TT and FF and
mode func at SS (line_<mode>_<corner>.table in one folder). For each line
input that misses hold in shift at a corner, the delay at SS that would
bring it to the hold target at every corner takes a delay cell's delay at
TT and FF as a share of its delay at SS (the shares that eco_capture.tcl
uses for the kit's HB4xp67: 0.64 and 0.45). Setup at SS in func, less that
delay, is the room that such a delay would leave. With --need-table, the
delay and that room of each input under the hold target at some corner go
to a table, which the top's stage
eco_line_hold.tcl reads. Exits 1 on a missing or unparsed table, or when
the tables do not list the same inputs.
"""
import argparse
import pathlib
import sys

SHARE = {"slow": 1.0, "typical": 0.64, "fast": 0.45}


def read_table(path):
    rows = {}
    if not path.exists():
        sys.exit(f"line_port_room: no table {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            port, hold, setup = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            sys.exit(f"line_port_room: unparsed line {number} of {path}: {line}")
        if len(fields) != 3:
            sys.exit(f"line_port_room: unparsed line {number} of {path}: {line}")
        rows[port] = (hold, setup)
    if not rows:
        sys.exit(f"line_port_room: {path} lists no line input")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--hold-target", type=float, default=10.0)
    parser.add_argument("--setup-room", type=float, default=30.0)
    parser.add_argument("--need-table", type=pathlib.Path,
                        help="write the delay needed at SS by each input under the hold target at some corner here (eco_line_hold.tcl reads it)")
    args = parser.parse_args()

    shift = {c: read_table(args.folder / f"line_shift_{c}.table") for c in SHARE}
    func = read_table(args.folder / "line_func_slow.table")
    ports = set(func)
    for corner, rows in shift.items():
        if set(rows) != ports:
            sys.exit(f"line_port_room: the shift table at {corner} lists other inputs than func at slow")

    # Inputs under the hold target at some corner: those that miss (under
    # 0 ps) are reported; the need table lists them all, since in a trial
    # on the top's 5_3_eco the inputs that held by a few ps before the
    # stage came out up to 1.5 ps short at FF after it.
    missing = {}
    under = {}
    for port in sorted(ports):
        holds = {c: shift[c][port][0] for c in SHARE}
        if min(holds.values()) >= args.hold_target:
            continue
        need = max((args.hold_target - holds[c]) / SHARE[c] for c in SHARE)
        room = func[port][1] - need
        under[port] = (holds, need, func[port][1], room)
        if min(holds.values()) < 0.0:
            missing[port] = under[port]

    print(f"line inputs                 {len(ports)}")
    for corner in SHARE:
        failing = [p for p in ports if shift[corner][p][0] < 0.0]
        worst = min(shift[corner][p][0] for p in ports)
        print(f"shift hold {corner:<8}         {len(failing):4d} miss, worst {worst:7.1f} ps")
    print(f"func setup slow              worst {min(func[p][1] for p in ports):7.1f} ps")
    print(f"under {args.hold_target:.0f} ps at some corner   {len(under)}")
    if args.need_table:
        with open(args.need_table, "w") as table:
            table.write(f"# line_port_room.py: delay needed at SS by each line input under {args.hold_target} ps of shift hold\n"
                        f"# at some corner, to reach {args.hold_target} ps at SS, TT and FF (shares {SHARE['typical']} and {SHARE['fast']})\n"
                        "# port\tneed\tfunc setup at SS after it\n")
            for port in sorted(under):
                holds, need, setup, room = under[port]
                table.write(f"{port}\t{need:.1f}\t{room:.1f}\n")
    if not missing:
        print("no line input misses shift hold")
        return 0
    needs = [m[1] for m in missing.values()]
    rooms = [m[3] for m in missing.values()]
    short = [p for p, m in missing.items() if m[3] < args.setup_room]
    print(f"missing at some corner      {len(missing)}")
    print(f"delay needed at SS          {min(needs):7.1f} to {max(needs):7.1f} ps (hold target {args.hold_target} ps)")
    print(f"func setup at SS after it   {min(rooms):7.1f} to {max(rooms):7.1f} ps")
    print(f"under {args.setup_room:.0f} ps of setup after   {len(short)}")
    worst = sorted(missing.items(), key=lambda item: item[1][3])[:5]
    for port, (holds, need, setup, room) in worst:
        print(f"  {port:<24} hold {holds['slow']:6.1f} {holds['typical']:6.1f} {holds['fast']:6.1f}"
              f"  need {need:6.1f}  setup {setup:6.1f}  after {room:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
