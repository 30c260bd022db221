#!/usr/bin/env python3
# ==============================================================================
# fourstate_sim.py  Four-state reset simulation of the synthesized netlists
# ==============================================================================

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------------------
CLOCK_PERIODS = {
    "lclk": 0.9298,
    "cclk": 1.000,
    "pclk": 4.000,
    "tclk": 10.00,
}

CONTROL_OUTPUTS = {
    "gmp_port":    ["wd_valid", "wd_flush", "pready", "pslverr", "scan_out"],
    "gmp_ingress": ["cell_valid", "pready", "pslverr", "scan_out"],
}

READY_INPUTS = ("wd_ready", "cell_ready")
MACROS       = ("fakeram_256x64", "fakeregfile_32x46")
PORT_COUNT   = 8

# ------------------------------------------------------------------------------
# Run lengths (ns)
# ------------------------------------------------------------------------------
RESET_NS      = 80.3
ENABLE_NS     = 300.0
END_NS        = 1200.0
SAMPLE_OFFSET = 0.043
SAMPLE_STEP   = 0.1

# Flops and latches get 10 ps from clock to output. With zero delay a flop
# behind a clock gate or buffer can take its neighbour's new value in the
# same time step.
CLOCK_TO_OUTPUT_NS = 0.01

EXIT_UNKNOWN   = 1
EXIT_SETUP     = 2
EXIT_SIMULATOR = 3


class SetupError(Exception):
    pass


class SimulatorError(Exception):
    pass


# ==============================================================================
# Cell models
# ==============================================================================
MODULE_BLOCK    = re.compile(r"^module\s+(\w+).*?^endmodule", re.S | re.M)
PRIMITIVE_BLOCK = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif", re.S | re.M)
CELL_REFERENCE  = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL)\b")
OUTPUT_BUFFER   = re.compile(r"^(\s*)buf \(", re.M)


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise SetupError(f"{name} is not on PATH")
    return path


def require_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SetupError(f"{what} {path} is missing")
    return path


def stdcell_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SetupError("FLOW_HOME is not set")
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise SetupError(f"cell models {folder} are missing")
    return folder


def threshold_flavours(netlists):
    flavours = set()
    for netlist in netlists:
        flavours.update(CELL_REFERENCE.findall(netlist.read_text()))
    return sorted(flavours or {"R"})


# The kit has Verilog for RVT alone, so LVT and SLVT cells get the same
# models under their own names. dff.v is left out because it redefines three
# flops of the sequential file.
def write_cell_models(work, netlists):
    folder = stdcell_dir()
    files = sorted(path for path in folder.glob("*.v") if path.name != "dff.v")
    if not any(path.name.startswith("asap7sc7p5t_SEQ") for path in files):
        raise SetupError(f"no sequential cell models in {folder}")

    # storage cells delayed, clock gates left on the zero-delay clock path
    primitives = []
    modules = []
    for path in files:
        text = path.read_text()
        primitives.extend(PRIMITIVE_BLOCK.findall(text))
        for match in MODULE_BLOCK.finditer(text):
            body = match.group(0)
            if path.name.startswith("asap7sc7p5t_SEQ") and not match.group(1).startswith("ICG"):
                body = OUTPUT_BUFFER.sub(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (", body)
            modules.append((match.group(1), body))

    # one copy per threshold flavour
    lines = ["`timescale 1ns/1ps", ""]
    lines.extend(primitives)
    for flavour in threshold_flavours(netlists):
        for name, body in modules:
            if not name.endswith("_ASAP7_75t_R"):
                if flavour == "R":
                    lines.append(body)
                continue
            lines.append(body.replace(name, name[:-1] + flavour, 1))
    models = work / "cell_models.v"
    models.write_text("\n\n".join(lines) + "\n")
    return models


def macro_models(netlists, model_dir):
    text = "".join(netlist.read_text() for netlist in netlists)
    files = []
    for macro in MACROS:
        if re.search(rf"^\s*{macro}\s", text, re.M):
            files.append(require_file(model_dir / f"{macro}.sv", "macro model"))
    return files


# ==============================================================================
# Netlist ports
# ==============================================================================
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def module_ports(netlist, module):
    text = netlist.read_text()
    header = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if header is None:
        raise SetupError(f"module {module} not found in {netlist}")
    end = text.find("endmodule", header.end())
    ports = {}
    for direction, msb, lsb, name in PORT_DECLARATION.findall(text[header.end():end]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise SetupError(f"no ports of {module} found in {netlist}")
    return ports


def clock_period(name):
    base = re.sub(r"\d+$", "", name)
    return CLOCK_PERIODS.get(base)


def is_reset(name):
    return re.fullmatch(r"(lrst\d*|crst|prst)_n", name) is not None


# ==============================================================================
# Bench
# ==============================================================================
def declaration(name, width, kind):
    vector = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {kind:<5} {vector:<9}{name}"


def apb_addresses(module):
    if module == "gmp_port":
        return [0x00], [0x04]
    controls = [0x100 * port for port in range(PORT_COUNT)]
    statuses = [0x100 * port + 0x04 for port in range(PORT_COUNT)]
    return controls, statuses


BENCH_TEMPLATE = """`timescale 1ns/1ps

module fourstate_bench;

@DECLARATIONS@

  @MODULE@ dut (
@CONNECTIONS@
  );

  // clocks, offset so that no two domains share an edge
@CLOCKS@

  // APB transfer, no wait states
  task automatic apb_access(input logic write, input logic [31:0] address, input logic [31:0] value);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = value;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    if (!write) $display("STATUS %0h %h", address, prdata);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  // resets, then every port enabled
  real release_time = -1.0;

  initial begin
@RESET_ASSERT@
    #(@RESET_NS@);
@RESET_RELEASE@
    release_time = $realtime;
    #(@ENABLE_NS@ - $realtime);
@ENABLE@
    repeat (40) @(posedge pclk);
@STATUS@
    #(@END_NS@ - $realtime);
    report_results();
    $display("BENCH_DONE");
    $finish;
  end

  // control output samples
  int  unknown       [@CONTROL_COUNT@];
  real first_unknown [@CONTROL_COUNT@];
  real known_since   [@CONTROL_COUNT@];

  task automatic sample(input int index, input logic unknown_now);
    if (unknown_now) begin
      known_since[index] = -1.0;
      if (release_time >= 0.0) begin
        unknown[index]++;
        if (first_unknown[index] < 0.0) first_unknown[index] = $realtime;
      end
    end else if (known_since[index] < 0.0) begin
      known_since[index] = $realtime;
    end
  endtask

  initial begin
    for (int i = 0; i < @CONTROL_COUNT@; i++) begin
      unknown[i]       = 0;
      first_unknown[i] = -1.0;
      known_since[i]   = -1.0;
    end
    #(@SAMPLE_OFFSET@);
    forever begin
@SAMPLES@
      #(@SAMPLE_STEP@);
    end
  end

  // result lines
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(value[i] === 1'bx || value[i] === 1'bz);
    return count;
  endfunction

  task automatic report_results();
    $display("RELEASE %0.3f", release_time);
@RESULTS@
  endtask

endmodule
"""


def write_bench(work, module, ports):
    controls = CONTROL_OUTPUTS[module]
    for name in controls:
        if name not in ports or ports[name][0] != "output":
            raise SetupError(f"control output {name} missing on {module}")
    data_outputs = [name for name, (direction, _) in ports.items()
                    if direction == "output" and name not in controls]
    resets = [name for name in ports if is_reset(name)]
    readies = [name for name in ports if name in READY_INPUTS]
    control_addresses, status_addresses = apb_addresses(module)

    declarations = []
    for name, (direction, width) in ports.items():
        if direction == "input":
            declarations.append(declaration(name, width, "reg") + " = '0;")
        else:
            declarations.append(declaration(name, width, "wire") + ";")

    clocks = []
    offset = 0.0
    for name, (direction, _) in ports.items():
        period = clock_period(name)
        if direction == "input" and period is not None:
            offset += 0.037
            clocks.append(f"  initial begin #({offset:.3f}); forever #({period / 2:.5f}) {name} = ~{name}; end")

    results = [f'    $display("CONTROL {name} %0d %0.3f %0.3f %b", unknown[{index}], '
               f'first_unknown[{index}], known_since[{index}], {name});'
               for index, name in enumerate(controls)]
    results += [f'    $display("DATA {name} %0d {ports[name][1]}", unknown_bits({name}, {ports[name][1]}));'
                for name in data_outputs]

    fields = {
        "DECLARATIONS":  "\n".join(declarations),
        "MODULE":        module,
        "CONNECTIONS":   ",\n".join(f"    .{name:<16}({name})" for name in ports),
        "CLOCKS":        "\n".join(clocks),
        "RESET_ASSERT":  "\n".join([f"    {name} = 1'b1;" for name in readies] +
                                   [f"    {name} = 1'b0;" for name in resets]),
        "RESET_NS":      str(RESET_NS),
        "RESET_RELEASE": "\n".join(f"    {name} = 1'b1;" for name in resets),
        "ENABLE_NS":     str(ENABLE_NS),
        "ENABLE":        "\n".join(f"    apb_access(1'b1, 32'h{address:03x}, 32'h1);" for address in control_addresses),
        "STATUS":        "\n".join(f"    apb_access(1'b0, 32'h{address:03x}, 32'h0);" for address in status_addresses),
        "END_NS":        str(END_NS),
        "CONTROL_COUNT": str(len(controls)),
        "SAMPLE_OFFSET": str(SAMPLE_OFFSET),
        "SAMPLES":       "\n".join(f"      sample({index}, (^{name}) === 1'bx);" for index, name in enumerate(controls)),
        "SAMPLE_STEP":   str(SAMPLE_STEP),
        "RESULTS":       "\n".join(results),
    }
    text = BENCH_TEMPLATE
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)

    bench = work / "fourstate_bench.sv"
    bench.write_text(text)
    return bench


# ==============================================================================
# Simulation
# ==============================================================================
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimulatorError(f"{pathlib.Path(command[0]).name} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        for line in pathlib.Path(log).read_text().splitlines()[-15:]:
            print(f"  {line}")
        raise SimulatorError(f"{pathlib.Path(command[0]).name} exited with {result.returncode}, see {log}")
    return pathlib.Path(log).read_text()


# Icarus 12 leaves the delayed clock and data nets of the kit's timing checks
# undriven, so no flop ever loads. Version 13 ties them to their pins.
def icarus_tools():
    iverilog = require_tool("iverilog")
    vvp = pathlib.Path(iverilog).with_name("vvp")
    if not vvp.is_file():
        raise SetupError(f"no vvp beside {iverilog}")
    banner = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout
    version = re.search(r"version (\d+)", banner)
    if version is None or int(version.group(1)) < 13:
        raise SetupError(f"{iverilog} is not Icarus Verilog 13 or later")
    return iverilog, str(vvp)


def compile_and_run(work, top, sources, timeout):
    iverilog, vvp = icarus_tools()
    image = work / f"{top}.vvp"
    command = [iverilog, "-g2012", "-s", top, "-o", str(image)] + [str(path) for path in sources]
    compile_log = run(command, work / "compile.log", timeout)
    for line in compile_log.splitlines():
        if re.search(r"\berror\b|will not be driven", line, re.I):
            raise SimulatorError(f"iverilog reported: {line.strip()}")
    output = run([vvp, "-n", str(image)], work / "simulation.log", timeout)
    if "BENCH_DONE" not in output:
        raise SimulatorError(f"the bench did not finish, see {work / 'simulation.log'}")
    return output


# ==============================================================================
# Main
# ==============================================================================
def choose_level(args):
    port_netlist = pathlib.Path(args.port_netlist)
    top_netlist = pathlib.Path(args.top_netlist)
    if args.level == "top" or (args.level == "auto" and top_netlist.is_file() and port_netlist.is_file()):
        require_file(top_netlist, "top netlist")
        require_file(port_netlist, "partition netlist")
        return "gmp_ingress", [top_netlist, port_netlist]
    require_file(port_netlist, "partition netlist")
    return "gmp_port", [port_netlist]


def simulate(args):
    module, netlists = choose_level(args)
    level = "top" if module == "gmp_ingress" else "partition"
    work = pathlib.Path(args.work or ROOT / "build" / module / "fourstate")
    work.mkdir(parents=True, exist_ok=True)
    print(f"fourstate_sim: {level} level, {module}, from {', '.join(str(path) for path in netlists)}")
    print(f"fourstate_sim: resets low until {RESET_NS} ns, ports enabled from {ENABLE_NS:.0f} ns, "
          f"run to {END_NS:.0f} ns")

    ports = module_ports(netlists[0], module)
    sources = [write_cell_models(work, netlists)]
    sources += macro_models(netlists, pathlib.Path(args.models))
    sources += netlists
    sources.append(write_bench(work, module, ports))
    output = compile_and_run(work, "fourstate_bench", sources, args.timeout)

    release = float(re.search(r"^RELEASE (\S+)", output, re.M).group(1))
    print(f"{'control output':<16} {'unknown':>8} {'first unknown':>14} {'known since':>12}  final")
    failures = []
    reported = 0
    for line in output.splitlines():
        if line.startswith("CONTROL "):
            reported += 1
            _, name, unknown, first_unknown, known_since, final = line.split()
            unknown = int(unknown)
            first = f"{float(first_unknown):.1f} ns" if unknown else "-"
            since = f"{float(known_since):.1f} ns" if float(known_since) >= 0.0 else "-"
            print(f"{name:<16} {unknown:>8} {first:>14} {since:>12}  {final}")
            if unknown:
                failures.append(f"{name} unknown from {float(first_unknown):.1f} ns")
    if reported != len(CONTROL_OUTPUTS[module]):
        raise SimulatorError(f"{reported} control outputs reported, {len(CONTROL_OUTPUTS[module])} expected")
    print(f"{'data output':<16} {'unknown bits':>14}")
    for line in output.splitlines():
        if line.startswith("DATA "):
            _, name, unknown, width = line.split()
            print(f"{name:<16} {unknown:>8} of {width:<4}")
    for line in output.splitlines():
        if line.startswith("STATUS "):
            _, address, value = line.split()
            print(f"STATUS read at 0x{address}: {value}")

    window = f"from reset release ({release:.1f} ns) to {END_NS:.0f} ns"
    if failures:
        print(f"fourstate_sim: FAIL {level} {module}: {'; '.join(failures)} (checked {window})")
        return EXIT_UNKNOWN
    print(f"fourstate_sim: PASS {level} {module}: {len(CONTROL_OUTPUTS[module])} control outputs "
          f"known {window}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("auto", "port", "top"), default="auto")
    parser.add_argument("--port-netlist", default=str(ROOT / "build" / "gmp_port" / "synth.v"))
    parser.add_argument("--top-netlist", default=str(ROOT / "build" / "gmp_ingress" / "synth.v"))
    parser.add_argument("--models", default=str(ROOT / "tb" / "models"))
    parser.add_argument("--work", help="folder for the bench, models and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()

    try:
        return simulate(args)
    except SetupError as error:
        print(f"fourstate_sim: FAIL setup: {error}")
        return EXIT_SETUP
    except SimulatorError as error:
        print(f"fourstate_sim: FAIL simulator: {error}")
        return EXIT_SIMULATOR


if __name__ == "__main__":
    sys.exit(main())
