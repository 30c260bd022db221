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

![Top after clock tree synthesis: partitions in the west column, banks and stamp RAMs to the east](runs/gmp_ingress_t3.png)

![Partition after its first detailed-route pass](runs/gmp_port_p3.png)

The first picture is the top's database after the clock tree and its repair (run T3), the
second the partition's final database of run P3, whose route was stopped after its first
pass. Both runs used the RTL of 1d49c1c, that is the RTL before the second reading of the
plan (`doc/design_review.rst`, section 2). Their records are `runs/port_run3.rst` and
`runs/top_run2.rst`.

## Status

The design is **not signed off**, and the RTL is not frozen. The committed RTL (91de967
and later) passes the testbench, coverage and mutants. The layout lags it by one RTL
revision: the partition of run P3 went to GDS and through a full `signoff run`, with its
detailed route stopped after the first pass and 14,002 routing violations left, and the
top of run T3 reached global route with no overflow and was stopped during repair. The
partition's flop count (9,593 against 8,000) keeps RTL freeze out of reach. Run P4, on
the committed RTL and flow of 674665a, has placed the partition evenly (32% to 72% per
bin after the tree, against 1% to 92% in P3) with +10.3 ps of setup after the tree and
no overflow at global route; its detailed route has not run (`runs/port_run3.rst`,
section 7).

The full sign-off of the partition (run P3, `signoff run signoff/gmp_port.toml` on the
configuration of 1d49c1c) passed 14 checks: placement, size, design, structure,
parasitics, corners, grid, equiv, exceptions, constrained, clocks, sdc, gatesim and rtl.
Functional setup and hold passed at SS, TT and FF. It failed these, each with its cause
and the change made since:

| Check | Result in P3 | Cause | Since |
|---|---|---|---|
| routing, drc, lvs | 14,002 router violations, 753 shorts, M4 spacing and bend rules | route stopped after one pass; cells packed into the middle (see `runs/port_run3.rst`) | placement density from the free area (d176f1a), not yet routed |
| slack | hold in mode shift -279 ps (SS) | FIFO pointer synchronizers and word outputs under tclk, across trees | open |
| electrical | tclk select slew 352 ps (320 allowed), 53 inputs unbuffered | mux select inverter 108 um from the mux; no input buffers | pin buffers and `buffer_ports` (dd0e150), not yet run through sign-off |
| crossings | one counter bit merged by synthesis had no entry | entry named only counter 0 | pattern over all counters (b588fd9) |
| bench, coverage, mutants | cclk and pclk at 0.9298 ns; 89.0% lines; 22 of 30 mutants | the partition ran only the workload run, at lclk's period | all twelve runs with cclk at 1 ns (b588fd9): bench 18 of 18 and coverage pass; mutants not yet rerun |
| power, ir | workload clocks at the wrong periods | bench steps lclk and pclk on the cclk grid | `+own_clocks` in the power workload, not yet run through sign-off |
| record | no row in `runs/signoff.csv` | first full run | a second full run of P3 with `--record` wrote `runs/signoff.csv` |

The table below gives each target of the specification against the measured result, with
the run and commit that produced it. Slack is in ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell bus load, 256 ODU0 | at least 70.5 % | 71.15 % | bench, 91de967 |
| Uncontended latency | at most 15 cclk cycles | 14 | bench, 91de967 |
| Testbench runs on RTL | all pass | 12 of 12 (25 of 25 items) | bench, 91de967 |
| Coverage, lines / branches | 90 % / 90 % | 99.6 % / 99.1 % | CI, ab61a4d |
| Mutants caught, all / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | CI, ab61a4d |
| Setup at SS, partition, func | 0 or more | +10.5 (sign-off) | P3 |
| Hold at SS / TT / FF, partition, func | 0 or more | met at all three (sign-off); +25.6 / +14.7 / +3.9 (`hold_report.tcl`) | P3 |
| Hold at SS, partition, shift | 0 or more | -278.7 (sign-off) | P3 |
| Setup at SS, top, func | 0 or more | -89.8 after the tree, -103 during global-route repair (estimate, early views) | T3 |
| Hold at SS / FF, top, func | 0 or more | -49.0 / -30.1 after the tree, one endpoint each (estimate) | T3 |
| Hold buffers, partition | under 8 % of cell area | 2.14 % | P3, `hold_report.tcl` |
| SLVT share, partition | at most 35 % | 14.7 % of cells | P3 final netlist |
| Utilization, partition | 58 % | 59.6 % | P3, `utilization.tcl` |
| Utilization, top (east of partitions) | 52 % | 51.7 % at the floorplan | T3 |
| Partition flops | at most 8,000 | 9,593 (RTL of 91de967); 9,538 in P3 | synthesis |
| Longest scan chain, partition | at most 2,000 | 2,385 | P3 |
| Top flops | at most 12,000 | 11,689 (RTL of 91de967) | synthesis |
| lclk insertion delay, SS | at most 350 ps | 334 to 439 ps | P3, `clock_report.tcl` |
| lclk skew, SS | at most 80 ps | 105 ps | P3, `clock_report.tcl` |
| cclk, pclk in the partition, SS | 595 ps, 100 ps skew | 138 / 153 ps latest, 26 / 25 ps spread | P3, `clock_report.tcl` |
| Four-state reset, partition | no unknown control output | pass (5 outputs known from 80 ns) | synthesis of 91de967, `fourstate_sim.py` |
| Static IR drop | 1 % partition, 2 % top | not measured (power workload failed) | P3 |
| Detailed route, partition | no violation | 14,002 after the first pass, stopped | P3 |
| Detailed route, top | no violation | not run | |
| Scan shift simulation, flat timing | pass | not run on these databases | |

Figures of the top rest on partition views written from P3's global-route database and
are estimates. Open items, each with its figure, stand in `signoff/pending`; the main ones
are:

- the partition's flop count and chain length (the per-tributary residues, slot store
  and crossing FIFO need more flops than the plan allowed);
- the partition's detailed route, now to be judged again with the spread placement;
- hold in mode shift on paths between clock trees;
- the top's `wd_ready`: the eight slices' ready registers are equal, so synthesis merged
  them into one that drives all eight partitions through eight buffers (-90 ps at
  `u_port7`);
- the lclk tree's insertion delay and skew;
- the top's detailed route, GDS and sign-off.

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
| `make top` | The top from RTL to GDS, reading the partition's views |
| `make signoff` | Both levels, then `signoff run` on each and the project's own measurements |
| `make bench` | The testbench on the RTL through `signoff` |

`DRT_END_ITER=0` stops the detailed router after its first pass and keeps the database
with its violations counted, as run P3 did; left empty, routing must converge. `THREADS`
(default 8) sets every tool's thread count.

The test command is `make ci`. From a clean clone of ab61a4d, with an empty HOME and an
environment holding only PATH and FLOW_HOME, `.ci/run` printed `ci: 6 passed, 0 failed`
in 35 minutes: coverage 99.6% of lines and 99.1% of branches, mutants 26 of 30 and 17 of
20, the partition placed at 51.6% utilization in 211.2 x 60.5 um with the chain-length
miss open as listed.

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
