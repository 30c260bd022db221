#!/usr/bin/env python3
# ==============================================================================
# min_view.py  A partition's Liberty view for hold, from its timing model
# ==============================================================================
# write_timing_model keeps one table an arc, and gives each clock-to-output
# arc the latest arrival of all paths to the port. Hold at the top needs the
# earliest. flow/common/views.tcl writes, beside the model, the earliest
# arrival at each output for each transition, taken under the
# model's own conditions (no derates, no port loads). The arrival is the
# port's, over all clocks, so each output must have arcs from one clock only.
# This script moves each
# clock-to-output table so that it gives that arrival at the load the model
# was taken at (the pin's capacitance in the model), keeping the driver's
# slope over load and the output transitions:
#
#   min_table(C) = table(C) - (table(C_pin) - arrival_min)
#
# table(C_pin) comes by linear interpolation on the table's load axis, or
# extrapolation from its first two points below them. Setup and hold checks
# and clock-tree paths are kept as the model has them; the library takes the
# suffix _min.
#
# Every clock-to-output table needs its row of earliest arrivals; a missing
# row, a row that matches no arc, an arc kind that the script does not know,
# or a malformed table stops it with an error.
#
#   min_view.py MODEL.lib MODEL.min_arrivals OUTPUT.lib
# ==============================================================================
import re
import sys

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
KNOWN_TYPES = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$|"
                         r"^(min|max)_clock_tree_path$|^min_pulse_width$|^rising_edge$")


class ViewError(Exception):
    pass


def numbers(text):
    return [float(x) for x in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def read_arrivals(lines):
    arrivals = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("rise", "fall"):
            raise ViewError(f"arrivals line {number}: cannot read {line!r}")
        # A port that no clocked path reaches (a tied output) reads INF; it
        # has no clock-to-output arc, and an arc that needs it fails below.
        try:
            value = float(fields[2]) if fields[2].strip() not in ("INF", "-INF") else None
        except ValueError:
            raise ViewError(f"arrivals line {number}: no number in {line!r}")
        key = (fields[0], fields[1])
        if key in arrivals:
            raise ViewError(f"arrivals line {number}: {key} twice")
        arrivals[key] = value
    if not any(value is not None for value in arrivals.values()):
        raise ViewError("no earliest arrivals")
    return arrivals


def at_load(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise ViewError("table and load axis differ in length")
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def make_min_view(lib_lines, arrivals):
    out = []
    used = set()
    moved = []
    pin = None
    pin_cap = None
    in_timing = False
    related = None
    kind = None
    table = None
    table_index = None
    depth = 0
    renamed = False
    clock_of = {}
    for number, line in enumerate(lib_lines, 1):
        stripped = line.strip()
        match = re.match(r"^library\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{$", stripped)
        if match and not renamed:
            out.append(f"library ({match.group(1)}_min) {{")
            renamed = True
            continue
        match = re.match(r'^pin\("?([^")]+)"?\)\s*\{$', stripped)
        if match:
            pin, pin_cap = match.group(1), None
        match = re.match(r"^capacitance\s*:\s*([-0-9.eE+]+)\s*;$", stripped)
        if match and pin is not None and not in_timing:
            pin_cap = float(match.group(1))
        if re.match(r"^timing\s*\(\s*\)\s*\{$", stripped):
            in_timing, related, kind, depth = True, None, None, 0
        if in_timing:
            depth += line.count("{") - line.count("}")
            match = re.match(r'^related_pin\s*:\s*"([^"]+)"\s*;$', stripped)
            if match:
                related = match.group(1)
            match = re.match(r"^timing_type\s*:\s*([A-Za-z_]+)\s*;$", stripped)
            if match:
                kind = match.group(1)
                if not KNOWN_TYPES.match(kind):
                    raise ViewError(f"line {number}: unknown timing type {kind} on {pin}")
            match = re.match(r"^([a-z_]+)\s*\(\s*[A-Za-z0-9_]*\s*\)\s*\{$", stripped)
            if match and match.group(1) != "timing":
                table, table_index = match.group(1), None
            if stripped.startswith("index_1(") and table in DELAY_TABLES:
                table_index = numbers(stripped[len("index_1"):])
            if stripped.startswith("values(") and table in DELAY_TABLES \
                    and kind != "rising_edge" and not kind.endswith("clock_tree_path"):
                raise ViewError(f"line {number}: delay table of a {kind} arc on {pin}")
            if stripped.startswith("values(") and table in DELAY_TABLES and kind == "rising_edge":
                if pin_cap is None or table_index is None or related is None:
                    raise ViewError(f"line {number}: table on {pin} without capacitance, load axis or related pin")
                if clock_of.setdefault(pin, related) != related:
                    raise ViewError(f"line {number}: {pin} has arcs from {clock_of[pin]} and {related}")
                key = (pin, DELAY_TABLES[table])
                if arrivals.get(key) is None:
                    raise ViewError(f"line {number}: no earliest arrival for {pin} ({key[1]})")
                values = numbers(stripped[len("values"):])
                shift = at_load(table_index, values, pin_cap) - arrivals[key]
                moved.append(shift)
                used.add(key)
                indent = line[:len(line) - len(line.lstrip())]
                text = ", ".join(f"{v - shift:.5f}" for v in values)
                out.append(f'{indent}values("{text}");')
                continue
            if depth == 0:
                in_timing = False
        out.append(line)
    unused = sorted(key for key, value in arrivals.items() if value is not None and key not in used)
    if not renamed:
        raise ViewError("no library group")
    if not moved:
        raise ViewError("no clock-to-output table found")
    if unused:
        raise ViewError(f"{len(unused)} earliest arrivals match no arc, first {unused[0]}")
    return out, moved


def main(argv):
    if len(argv) != 4:
        print("usage: min_view.py MODEL.lib MODEL.min_arrivals OUTPUT.lib", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as f:
            lib_lines = f.read().splitlines()
        with open(argv[2]) as f:
            arrivals = read_arrivals(f.read().splitlines())
        out, moved = make_min_view(lib_lines, arrivals)
    except (OSError, ViewError) as error:
        print(f"min_view: FAIL: {error}", file=sys.stderr)
        return 1
    with open(argv[3], "w") as f:
        f.write("\n".join(out) + "\n")
    print(f"min_view: {len(moved)} clock-to-output tables moved by "
          f"{min(moved):.1f} to {max(moved):.1f} ps -> {argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
