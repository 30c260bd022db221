# GMP ingress block

`gmp_ingress` is the ingress block of a fabric OTN switch in the ASAP7 kit. Eight line
ports each take an OTU3-rate stream of 32 tributary slots, check the GMP justification
control (Cm with CRC-8, SigmaCnD with CRC-5), remove stuff, pack every tributary's client
bytes into 64-bit words and cross them into the core clock. The top stores the words in
16 single-port 256x64 banks, builds 64-byte cells (8-byte header with sequence number,
phase stamp and CRC-8, 56-byte payload) and sends one cell per cycle on a 512-bit
valid/ready bus. The design has two levels: the partition `gmp_port`, hardened once and
placed eight times, and the top `gmp_ingress` with 16 `fakeram_256x64` and 8
`fakeregfile_32x46`. Clocks are lclk0-7 (1,075.46 MHz), cclk (1 GHz), pclk (250 MHz)
and tclk (100 MHz, scan shift); the modes are `func` and `shift`.

![Top after clock tree synthesis: partitions in the west column, banks and stamp RAMs to the east](runs/gmp_ingress_cts.png)

The picture is the top's database after clock tree repair (run T1 in `runs/runs.rst`),
before routing. Run P1 used the flow as committed in 88d09a2 on a netlist synthesized
from the RTL of a few minutes earlier; P2 is the CI sequence on a clean clone of 88d09a2.

## Status

The design is **not signed off**. No whole `signoff run` has been made at either level.
The RTL, the testbench and the partition's flow through global route are in place. The
partition's detailed route was stopped in its second pass with 13,438 violations left
after the first, and the top has not been routed. The partition run P1 was made
on a netlist synthesized before the last RTL edits, so its layout does not match the
committed RTL (`runs/port_run1.rst`); `make port` synthesizes again.

The table below gives each target of the specification against the measured result,
with the run and commit that produced it. Slack is in ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell bus load, 256 ODU0 | at least 70.5 % | 71.09 % | bench, e120de1 |
| Uncontended latency | at most 15 cclk cycles | 14 | bench, e120de1 |
| Testbench runs on RTL | all pass | 11 of 11 (24 of 24 items) | bench, e120de1 |
| Mutants caught, all / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | mutants, b7b159c |
| Setup at SS, partition, func | 0 or more | +10.4 (global route); +10.2 placed from the committed RTL | P1; P2, 88d09a2 |
| Hold at FF / TT / SS, partition, func | 0 or more | +8.0 / +15.1 / +26.2 (global route) | P1, 88d09a2 |
| Hold at FF / SS, partition, shift | 0 or more | +8.0 / +32.9 (clock tree) | P1, 88d09a2 |
| Setup at SS, top, func | 0 or more | -434.8 (clock tree, estimate) | T1, 88d09a2 |
| Hold at FF / TT, top, func | 0 or more | +6.6 / +15.9, partition line and APB pins left out | T1, 88d09a2 |
| Hold buffers, partition | under 8 % of cell area | 1.69 % (global route) | P1, 88d09a2 |
| Hold buffers, top | under 10 % | 4.4 % (clock tree) | T1, 88d09a2 |
| SLVT share, partition | at most 35 % | 15.6 % (synthesis) | P1, 88d09a2 |
| Utilization, partition | 58 % | 58.0 % floorplan, 68.2 % global route | P1, 88d09a2 |
| Utilization, top (east of partitions) | 52 % | 51.9 % floorplan | T1, 88d09a2 |
| Partition flops | at most 8,000 (4 chains of 2,000) | 9,506 in P1; 9,538 from the committed RTL | P1, 88d09a2; synthesis of a738cf0 |
| Longest scan chain, partition | at most 2,000 | 2,377 in P1; 2,385 from the committed RTL | P1; P2, 88d09a2 |
| Top flops | at most 12,000 | 11,153 | T1, 88d09a2 |
| lclk insertion delay | at most 350 ps | 351 to 469 ps (SS), 193 to 259 ps (FF) | P1 global route, clock_report.tcl |
| lclk skew per domain | at most 80 ps | 118 ps (SS), 84 ps (TT), 66 ps (FF) | P1 global route, clock_report.tcl |
| cclk, pclk inside the partition | 595 ps, 100 ps skew | 171 / 151 ps latest, 30 / 24 ps skew (SS) | P1 global route, clock_report.tcl |
| cclk through the hierarchy | skew at most 100 ps | partition flops within 27 ps of the top's (SS) | T1, 88d09a2 |
| Static IR drop | 1 % partition, 2 % top | not run | |
| Detailed route, partition | no violation | 13,438 after the first pass, stopped | P1, 88d09a2 |
| DRC, LVS, antenna | clean | not run | |

Figures of the top rest on an earlier timing view of the partition and are estimates.
Open items, each with its figure, stand in `signoff/pending`; the main ones are:

- the partition's flop count and chain length (the per-tributary residues, slot store
  and crossing FIFO need more flops than the plan allowed);
- the line and APB inputs of the partitions, whose hold budget at the top and inside
  the partition do not agree (see `runs/top_run1.rst`);
- detailed routing, the final views, and every layout, deck and timing check of
  `signoff`.

## Using it

The project needs these tools on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The CI checks (also run by `.ci/run`): model tests, `signoff run --only lock,design,bench,mutants` at the top, `--only lock,design` at the partition, the partition's flow through global placement with its floorplan and scan checks, and `signoff run --early` on both levels |
| `make port` | The partition from RTL to GDS, with its views in `build/gmp_port/final/` |
| `make top` | The top from RTL to GDS, reading the partition's views |
| `make signoff` | Both levels, then `signoff run` on each and the project's own measurements |
| `make bench` | The testbench on the RTL through `signoff` |

The test command is `make ci`. From a clean clone of caee9b7 with an empty HOME it
printed `ci: 6 passed, 0 failed` in 31 minutes (mutants 26 of 30, the partition placed
with the chain-length miss open as listed).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` partition units, `top/` top units |
| `tb/` | Top-level testbench, its model package, and SRAM models |
| `model/`, `tests/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the openroad stage scripts |
| `scripts/` | Measurements that `signoff` does not make, and the CI sequence |
| `signoff/` | Sign-off configurations, the specification's locked limits, open items |
| `doc/` | Interface specification, plan, design review, integration notes |
| `runs/` | Run table, run records and the layout picture |
