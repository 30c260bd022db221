#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py  Shift simulation through every scan chain
# ==============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

from fourstate_sim import (EXIT_SETUP, EXIT_SIMULATOR, SetupError, SimulatorError, compile_and_run,
                           macro_models, module_ports, require_file, write_cell_models)

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------------------
TCLK_PERIOD   = 10.0
PORT_COUNT    = 8
PORT_CHAINS   = 4
PARTITION     = "gmp_port"
TOP           = "gmp_ingress"
STAGE_ORDER   = ("6_final", "5_3_eco", "5_2_route", "5_1_grt", "4_cts", "3_place")

# Only these masters may sit on a chain. The kit's scan flops have QN alone.
INVERTING     = ("SDFH",)
TRANSPARENT   = ("DLL",)

# 0011 repeated shows both transitions through every flop, and the lone 1
# tells an exact length from one that is off by a multiple of four.
PATTERN       = "0011" * 8 + "00001000000" + "0011" * 4

EXIT_MISMATCH = 1


# ==============================================================================
# Netlist and chain description
# ==============================================================================
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def instance_masters(netlist, module):
    text = netlist.read_text()
    header = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if header is None:
        raise SetupError(f"module {module} not found in {netlist}")
    end = text.find("endmodule", header.end())
    return {plain_name(name): master for master, name in INSTANCE.findall(text[header.end():end])}


# Before the final stage the netlist is written from the latest database
# that has its chains stitched.
def stage_netlist(level, work):
    final = ROOT / "build" / level / "final" / f"{level}.v"
    if final.is_file():
        return final
    for stage in STAGE_ORDER:
        database = ROOT / "build" / level / f"{stage}.odb"
        if database.is_file():
            return export_netlist(database, work / f"{level}_{stage}.v")
    raise SetupError(f"no final netlist and no stage database from 3_place on for {level}")


def export_netlist(database, netlist):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise SetupError("openroad is not on PATH")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run([openroad, "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise SimulatorError(f"openroad could not write a netlist from {database}")
    print(f"scan_shift_sim: netlist written from {database}")
    return netlist


def load_chains(path):
    with open(require_file(path, "chain description")) as handle:
        return {chain["index"]: chain for chain in json.load(handle)["chains"]}


# Length and inversion come from the cells on the chain and must agree with
# the description.
def chain_facts(chain, masters, where):
    flops = 0
    inversions = 0
    for element in chain["elements"]:
        name = plain_name(element["instance"])
        master = masters.get(name)
        if master is None:
            raise SetupError(f"{where} chain {chain['index']}: {name} not in the netlist")
        if element["kind"] == "flop":
            if not master.startswith(INVERTING):
                raise SetupError(f"{where} chain {chain['index']}: flop {name} is a {master}")
            flops += 1
            inversions += 1
        elif not master.startswith(TRANSPARENT):
            raise SetupError(f"{where} chain {chain['index']}: lockup {name} is a {master}")
    if flops != chain["length"]:
        raise SetupError(f"{where} chain {chain['index']}: {flops} flops listed, length {chain['length']}")
    inverted = inversions % 2 == 1
    if inverted != chain["output_inverted"]:
        raise SetupError(f"{where} chain {chain['index']}: cells give inversion {inverted}, "
                         f"description {chain['output_inverted']}")
    return flops, inverted


# At the top, chains 4p to 4p+3 run through u_port<p> and take the
# partition's description.
def chain_table(level, netlists, chain_files, width):
    table = {}
    own = load_chains(chain_files[level])
    masters = instance_masters(netlists[level], level)
    for index, chain in own.items():
        table[index] = chain_facts(chain, masters, level)

    if level == TOP:
        partition = load_chains(chain_files[PARTITION])
        partition_masters = instance_masters(netlists[PARTITION], PARTITION)
        partition_facts = {index: chain_facts(chain, partition_masters, PARTITION)
                           for index, chain in partition.items()}
        for port in range(PORT_COUNT):
            if masters.get(f"u_port{port}") != PARTITION:
                raise SetupError(f"u_port{port} is not a {PARTITION} instance in the top netlist")
            for chain in range(PORT_CHAINS):
                if chain not in partition_facts:
                    raise SetupError(f"{PARTITION} has no chain {chain}")
                table.setdefault(PORT_CHAINS * port + chain, partition_facts[chain])

    missing = [index for index in range(width) if index not in table]
    if missing:
        raise SetupError(f"scan_out bits {missing} have no chain description")
    return table


# ==============================================================================
# Bench
# ==============================================================================
BENCH_TEMPLATE = """`timescale 1ns/1ps

module scan_shift_bench;

@DECLARATIONS@

  @MODULE@ dut (
@CONNECTIONS@
  );

  reg [0:@PATTERN_LAST@] pattern = @PATTERN_BITS@'b@PATTERN@;

  // shift mode and tclk
  initial begin
@TIES@
    forever begin
      #(@HALF_PERIOD@);
@CLOCKS@
    end
  end

  // scan_out recorded at each falling edge, then the next bit presented
  initial begin
    for (int cycle = 0; cycle < @CYCLES@; cycle++) begin
      @(negedge tclk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = {@WIDTH@{cycle < @PATTERN_BITS@ ? pattern[cycle] : 1'b0}};
    end
    $display("BENCH_DONE");
    $finish;
  end

endmodule
"""


def write_bench(work, module, ports, cycles, pattern):
    declarations = []
    ties = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            declarations.append(f"  reg  {vector:<9}{name};")
            high = name in ("test_mode", "scan_en") or name.endswith(("_n", "_ready"))
            ties.append(f"    {name} = '{int(high)};")
        else:
            declarations.append(f"  wire {vector:<9}{name};")

    # In the partition alone, cclk and pclk follow tclk as the top's clock
    # muxes would drive them.
    clocks = ["      tclk = ~tclk;"]
    if module == PARTITION:
        clocks += ["      cclk = tclk;", "      pclk = tclk;"]

    fields = {
        "DECLARATIONS": "\n".join(declarations),
        "MODULE":       module,
        "CONNECTIONS":  ",\n".join(f"    .{name:<16}({name})" for name in ports),
        "PATTERN_LAST": str(len(pattern) - 1),
        "PATTERN_BITS": str(len(pattern)),
        "PATTERN":      pattern,
        "TIES":         "\n".join(ties),
        "HALF_PERIOD":  str(TCLK_PERIOD / 2),
        "CLOCKS":       "\n".join(clocks),
        "CYCLES":       str(cycles),
        "WIDTH":        str(ports["scan_out"][1]),
    }
    text = BENCH_TEMPLATE
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)

    bench = work / "scan_shift_bench.sv"
    bench.write_text(text)
    return bench


# ==============================================================================
# Checks
# ==============================================================================
def expected_bit(bit, inverted):
    return str(int(bit) ^ int(inverted))


def observed_delay(stream, pattern):
    for inverted in (False, True):
        wanted = "".join(expected_bit(bit, inverted) for bit in pattern)
        position = stream.find(wanted)
        if position >= 0:
            return position, inverted
    return None, None


def check_chains(output, table, width):
    streams = [[] for _ in range(width)]
    for line in output.splitlines():
        if line.startswith("SHIFT "):
            value = line.split()[2]
            for index in range(width):
                streams[index].append(value[width - 1 - index])
    streams = ["".join(stream) for stream in streams]

    print(f"{'chain':<6} {'length':>7} {'inverted':>9} {'seen after':>11}  result")
    failures = []
    for index in range(width):
        length, inverted = table[index]
        window = streams[index][length:length + len(PATTERN)]
        wanted = "".join(expected_bit(bit, inverted) for bit in PATTERN)
        delay, seen_inverted = observed_delay(streams[index], PATTERN)
        seen = "-" if delay is None else f"{delay}{' inv' if seen_inverted else ''}"
        if window == wanted:
            result = "ok"
        else:
            wrong = sum(1 for got, want in zip(window.ljust(len(wanted), "x"), wanted) if got != want)
            result = f"{wrong} of {len(wanted)} bits wrong"
            failures.append(index)
        print(f"{index:<6} {length:>7} {str(inverted).lower():>9} {seen:>11}  {result}")
    return failures


# ==============================================================================
# Main
# ==============================================================================
def choose_level(args):
    if args.level != "auto":
        return PARTITION if args.level == "port" else TOP
    both = pathlib.Path(args.top_chains).is_file() and pathlib.Path(args.port_chains).is_file()
    return TOP if both else PARTITION


def simulate(args):
    level = choose_level(args)
    work = pathlib.Path(args.work or ROOT / "build" / level / "scan_shift")
    work.mkdir(parents=True, exist_ok=True)

    chain_files = {PARTITION: pathlib.Path(args.port_chains), TOP: pathlib.Path(args.top_chains)}
    netlists = {}
    given = {PARTITION: args.port_netlist, TOP: args.top_netlist}
    used = [PARTITION, TOP] if level == TOP else [PARTITION]
    for module in used:
        netlists[module] = require_file(given[module], "netlist") if given[module] else stage_netlist(module, work)
    print(f"scan_shift_sim: {'top' if level == TOP else 'partition'} level, "
          f"{', '.join(str(netlists[module]) for module in used)}")

    ports = module_ports(netlists[level], level)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "tclk"):
        if name not in ports:
            raise SetupError(f"{level} has no port {name}")
    width = ports["scan_out"][1]
    table = chain_table(level, netlists, chain_files, width)
    cycles = max(length for length, _ in table.values()) + len(PATTERN) + 4

    sources = [write_cell_models(work, list(netlists.values()))]
    sources += macro_models(list(netlists.values()), pathlib.Path(args.models))
    sources += [netlists[module] for module in used]
    sources.append(write_bench(work, level, ports, cycles, PATTERN))
    output = compile_and_run(work, "scan_shift_bench", sources, args.timeout)

    failures = check_chains(output, table, width)
    if failures:
        listed = ", ".join(str(index) for index in failures)
        print(f"scan_shift_sim: FAIL {level}: {len(failures)} of {width} chains miss the pattern "
              f"after their length (chain {listed})")
        return EXIT_MISMATCH
    longest = max(length for length, _ in table.values())
    print(f"scan_shift_sim: PASS {level}: {width} chains return the pattern after exactly their "
          f"length (longest {longest}, {cycles} shift cycles)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("auto", "port", "top"), default="auto")
    parser.add_argument("--port-netlist", help="scan-stitched partition netlist")
    parser.add_argument("--top-netlist", help="scan-stitched top netlist")
    parser.add_argument("--port-chains", default=str(ROOT / "build" / PARTITION / "scan_chains.json"))
    parser.add_argument("--top-chains", default=str(ROOT / "build" / TOP / "scan_chains.json"))
    parser.add_argument("--models", default=str(ROOT / "tb" / "models"))
    parser.add_argument("--work", help="folder for the bench, models and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()

    try:
        return simulate(args)
    except SetupError as error:
        print(f"scan_shift_sim: FAIL setup: {error}")
        return EXIT_SETUP
    except SimulatorError as error:
        print(f"scan_shift_sim: FAIL simulator: {error}")
        return EXIT_SIMULATOR


if __name__ == "__main__":
    sys.exit(main())
