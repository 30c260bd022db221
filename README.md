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

![Top after clock tree synthesis (run T5): partitions in the west column with the port-buffer strip beside them, banks and stamp RAMs to the east](runs/gmp_ingress_t5.png)

![Partition after its first detailed-route pass (run P4)](runs/gmp_port_p4.png)

The first picture is the top's database after the clock tree and its repair in run T5, on
the partition's early views; the second is the partition's final database of run P4, whose
route was stopped after its first pass. Their records are `runs/top_run3.rst` and
`runs/port_run3.rst` (sections 7 and 8); every run is listed in `runs/runs.rst`.

## Status

The design is **not signed off**, and the RTL is not frozen. Nothing is closed at either
level: the partition has a GDS from a route stopped after its first pass, and the top has
reached global route on early partition views and does not yet build its power grid on the
final ones.

What holds, with the run that showed it:

- The RTL at e09e0ac passes the testbench (12 runs, 25 of 25 items, load 71.15 %, latency
  14 cycles), with coverage of 99.6 % of lines and 99.1 % of branches and the top's
  mutants at 26 of 30 and 17 of 20 (CI on a fresh clone of dd0c4c1).
- Partition run P4 (RTL of 037a944, `make port DRT_END_ITER=0`): full `signoff run`
  passed 17 checks, among them bench (18 of 18), coverage, gatesim, rtl, equiv,
  structure, placement, size, clocks, sdc, constrained and exceptions, with functional
  setup and hold met at SS, TT and FF (setup +12.8 ps at SS). Mutants (27 of 30, 17 of
  20), power (16.3 mW) and ir passed too. Its figures are in `runs/signoff.csv`.

What is open, each with its figure in `signoff/pending`:

| Item | Figure | Cause, and what has been done |
|---|---|---|
| Partition detailed route (routing, drc, lvs) | 14,734 violations after the first pass, 707 shorts | the router needs 69 minutes a pass here and the second pass was projected at over two hours; even placement in P4 did not change the first pass, so the cause is not density and is open |
| Partition hold in mode shift | -279.2 ps (SS), word outputs -165.6 ps | the lclk tree runs about 250 ps behind the cclk and pclk trees, which all carry tclk in shift; the top must deliver tclk later on the partition's cclk and pclk pins (not built) |
| Partition crossings | reset crossing and slot map, 9 of 12 after the configuration fix | chain stitching (dd0c4c1) and RTL (e09e0ac) answer them; not yet run on a new layout |
| Partition electrical | 17 pins over slew on the stopped route; 3 scan outputs unbuffered | no ECO repair on a stopped route; scan output buffers in dd0c4c1 |
| Partition flops and chains | 9,593 flops, chains of 2,399 | residues, slot store, FIFO and Cm rows exceed the plan's estimate |
| lclk tree | 320 to 442 ps, 121 ps spread (SS) | one gated tree for 9,255 of the 9,593 flops; limits 350 and 80 ps |
| Top power grid on the final views | PSM-0069 at `2_2_pdn` (run T6) | cause not found; the same flow passed on the earlier views |
| Top setup | -79.6 ps after the tree, -144.8 ps at global route (T5, early views) | 174 ps of clock skew inside `u_cell_out`; the `wd_ready` merge of T3 is fixed (0d9bc8a) |
| Top cclk insertion | 730 ps at SS | limit 595 ps through the hierarchy |
| Scan shift at the top | 32 of 38 chains gave x (T5 netlist with P4's partition) | the floorplan left the port's name on the partition's net, so the Verilog drove scan_out twice; fixed in fdd703e, and 37 of 38 pass on T5's netlist with the names mended by hand; no top built with the fix has been simulated |
| Top route, GDS, sign-off; flat timing | not run | the top has no routed database |

The table below gives each target of the specification against the measured result, with
the run and commit that produced it. Slack is in ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell bus load, 256 ODU0 | at least 70.5 % | 71.15 % | bench, e09e0ac |
| Uncontended latency | at most 15 cclk cycles | 14 | bench, e09e0ac |
| Testbench runs on RTL | all pass | 12 of 12 (25 of 25 items) | bench, e09e0ac |
| Coverage, lines / branches | 90 % / 90 % | 99.6 % / 99.1 % | CI, dd0c4c1 |
| Mutants caught, top, all / control logic | 85 % / 70 % | 26 of 30 / 17 of 20 | CI, dd0c4c1 |
| Mutants caught, partition | 85 % / 70 % | 27 of 30 / 17 of 20 | P4 sign-off, 037a944 |
| Setup at SS, partition, func | 0 or more | +12.8 (sign-off) | P4 |
| Hold at SS / TT / FF, partition, func | 0 or more | met at all three (sign-off); +24.4 / +11.8 / +2.3 (`hold_report.tcl`) | P4 |
| Hold at SS, partition, shift | 0 or more | -279.2 (sign-off) | P4 |
| Setup at SS, top, func | 0 or more | -79.6 after the tree, -144.8 at global route (estimate, early views) | T5 |
| Hold at SS / FF, top, func | 0 or more | -13.8 / -25.6 after the tree, two endpoints (estimate) | T5 |
| Hold buffers, partition | under 8 % of cell area | 2.76 % | P4, `hold_report.tcl` |
| SLVT share, partition | at most 35 % | 12.8 % of cells | P4 final netlist |
| Utilization, partition | 58 % | 58.7 % | P4, `utilization.tcl` |
| Utilization, top (east of partitions) | 52 % | 52.0 % at the floorplan | T6 floorplan (`reports/outline.txt`) |
| Partition flops | at most 8,000 | 9,593 | synthesis, 037a944 |
| Longest scan chain, partition | at most 2,000 | 2,399 | P4 |
| Top flops | at most 12,000 | 11,696 | synthesis, 0d9bc8a |
| lclk insertion delay / skew, SS | 350 / 80 ps | 320 to 442 / 121 ps | P4, `clock_report.tcl` |
| cclk, pclk in the partition, SS | 595 ps, 100 ps skew through the hierarchy | 139 / 146 ps latest, 29 / 25 ps spread | P4, `clock_report.tcl` |
| cclk at the top's flops, SS | 595 ps | 730 ps mean (estimate) | T5, `4_1_cts_balance.rpt` |
| Four-state reset, partition | no unknown control output | pass (5 outputs known from 80 ns) | synthesis of 91de967, `fourstate_sim.py` |
| Static IR drop, partition | 1 % | pass (sign-off ir) | P4 |
| Static IR drop, top | 2 % | not measured | |
| Detailed route, partition | no violation | 14,734 after the first pass, stopped | P4 |
| Detailed route, top | no violation | not run | |
| Scan shift simulation, partition | pass | 4 of 4 chains, exactly their length | P4 final netlist, `scan_shift_sim.py` |
| Scan shift simulation, top | pass | 6 top chains pass, 32 partition chains x; 37 of 38 with the net names mended | T5 placement netlist with P4's partition, `scan_shift_sim.py` |
| Flat timing | pass | not run | |

Figures of the top rest on partition views written from an earlier global-route database
and are estimates.

## Using it

The project needs these tools on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The CI checks (also run by `.ci/run`): model tests, `signoff run --only lock,design,bench,coverage,mutants` at the top, `--only lock,design` at the partition, the partition's flow through global placement with its floorplan and scan checks, and `signoff run --early` on both levels |
| `make port` | The partition from RTL to GDS, with its views in `build/gmp_port/final/` |
| `make port-early-views` | Partition views from its global-route database, for `make top PARTITION_VIEWS=build/gmp_port/early` |
| `make top` | The top from RTL to GDS, reading the partition's views; it stops at the power grid with the views of run P4 (see Status) |
| `make signoff` | Both levels, then `signoff run` on each and the project's own measurements |
| `make bench` | The testbench on the RTL through `signoff` |

`DRT_END_ITER=0` stops the detailed router after its first pass and keeps the database
with its violations counted, as runs P3 and P4 did; left empty, routing must converge
(P4 was built with `make port DRT_END_ITER=0`). `THREADS`
(default 8) sets every tool's thread count.

The test command is `make ci`. From a clean clone of dd0c4c1, with an empty HOME and an
environment holding only PATH and FLOW_HOME, `.ci/run` printed `ci: 6 passed, 0 failed`
in 36 minutes: bench 12 of 12 runs, coverage 99.6% of lines and 99.1% of branches,
mutants 26 of 30 and 17 of 20, and the partition placed with its floorplan and scan checks
(the chain-length miss open as listed). After dd0c4c1 only records, documents and the
top's floorplan script (fdd703e, 6b88b92) changed; CI does not run the top's floorplan, since
`early_top` judges the synthesized top netlist. A CI run on 99642f9 failed once in the mutants check, where the mutant bench
did not link (undefined functions in Verilator's generated code, under a load of about
20 on 15 cores); the same check passed in a separate run on the same RTL and in the CI
run above.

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
| `runs/` | Run table, run records, sign-off record and the layout pictures |
