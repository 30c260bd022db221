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

![Top run T27 after its ECO stage 5_11_eco_capture_setup, before the ECO stages that remain: partitions in the west column with the port-buffer strip beside them, banks and stamp RAMs to the east](runs/gmp_ingress_t27_5_11.png)

![Partition after routing (run P13, RTL of a65c33f)](runs/gmp_port_p13.png)

The top's picture is run T27's routed database after `5_11_eco_capture_setup`, on the RTL
of a65c33f and the flow of ef36a9c (record `runs/top_run21.rst`); it is not a finished
layout. The partition's is run P13 (`runs/port_run7.rst`), RTL of a65c33f, flow of fa48d86,
which the rebuild on 493daf4 repeated.

## Status

- **RTL** (a65c33f): five faults of the RTL of acdce6c are mended, each with a test that
  fails before its mend (records `runs/bench_run2.rst` and `runs/bench_run3.rst`): the APB
  and core resets synchronized once in the top and passed to the partitions, no FIFO_DROPS
  counted while a core reset holds the read side, port register accesses served through an
  APB reset, counters crossing to pclk as a held snapshot, and a reset clearing the
  counters' pclk copy. The testbench passes 12 of 12 runs; CI passed 8 of 8 on 8022052.
- **Partition**: **signed off** on the repaired RTL. `signoff run signoff/gmp_port.toml
  --record` on run P13 (flow of fa48d86, `make port THREADS=8`) ended `SIGNOFF PASS gmp_port:
  26 passed`; P13 rebuilt from synthesis on a new machine repeated every figure, and
  `signoff run` on the rebuild ended `SIGNOFF PASS gmp_port: 27 passed`, the record check
  against `runs/signoff.csv` included (`runs/port_run7.rst`, section 5). Rebuilt again on
  the flow of 493daf4 it repeated every figure and passed the same 27 checks
  (`runs/top_run20.rst`).
- **Top**: **not laid out to the end and not signed off on the repaired RTL.** Run T27
  goes on from T26's databases up to `5_4_eco_shift` (flow of 493daf4, `make top
  THREADS=12`, P13's views) on the flow of 41dd730 to ef36a9c, which gives the shift
  pass after `5_5_eco_skew` its list of setup-critical nets, delays a synchronizer's
  first stage for shift hold, and makes `eco_corners.tcl` fast enough to end
  (`runs/top_run21.rst`). It reached `5_17_eco_line_hold` and stopped in `5_18_eco_flat_hold`, whose keys
  held 23 output ports of the cell bus (shift hold flat down to -10.4 ps at FF) and which
  handles instance pins only. After `5_17_eco_line_hold`: setup at SS in func -128.3 ps
  (the flow's extraction; -109.5 ps after `5_8_eco_corners`, -187.3 ps after
  `5_11_eco_capture_setup`), func hold +3.6 ps at SS, shift hold +3.6 / +1.9 ps at SS / FF
  in the flow after `5_16_eco_tclk_trim2` (its tclk trim left `u_port7`'s tree 65.2 ps
  ahead of the top's at SS against a prediction of 0.7 ps), 408 line inputs given delay
  chains for shift hold, every route clean by the router's count. No GDS, flat timing of a
  final netlist, measurement or sign-off of the repaired top exists yet; its setup, shift hold and record checks are
  listed as misses.
- **The handed-over top layout still carries the five faults.** The last finished top
  layout is run T19, built from the RTL of acdce6c (flow of 9fd4018, record
  `runs/top_run14.rst`); its GDS, views and sign-off (`SIGNOFF OPEN gmp_ingress: 28 passed;
  open: slack`, the line-port hold row of the tool) are of that RTL. Figures in this file
  that name T19 or P11 describe that layout, not the current RTL.

What binds the top now (`runs/top_run21.rst`, sections 3 and 4), setup at SS in func:

- the enables of `u_cell_out`'s three clock gates (pool entries and output register), all
  from `cell_ready`: -129.3, -89.7 and -43.3 ps after `5_12_eco_corners` (the flow's
  extraction; -109.5, -84.0 and -82.8 ps after `5_8_eco_corners`; sign-off's slack check on
  T27's `5_7_eco_scan_hold` read -104.3 ps there). The input's budget counts from the
  registers' mean clock arrival, and each gate is clocked 290 to 320 ps before it, since
  it stands above the 512 registers that it clocks; the enable then has about 80 ps for an
  input buffer, three gates and a wire of about 100 um to the gate. `eco_corners.tcl`
  reads its buffer trials without wire and misjudges these paths by 20 to 80 ps.
- paths in `u_slice7` behind the delay chain that `5_10_eco_capture` put on
  `u_port7/wd_index[2]` for capture hold in shift: -187.3 ps after
  `5_11_eco_capture_setup`, -20.2 ps after `5_12_eco_corners`, which made three cells of
  that chain faster, judged by hold in func only; the flat tables of
  `5_17_eco_line_hold` then listed 111 pins in `u_slice7` under +3 ps of shift hold at some
  corner (8 of them `bank_address_q` inputs; `bank_address_q[0][1]`, for which that chain
  was put in, is not among them); which of them that chain's faster cells caused was not
  read.

Every run is listed in `runs/runs.rst` with its record; `runs/signoff.csv` holds the
figures of the last sign-off runs with `--record` (the partition's of run P13, the top's
of run T19). Known weaknesses of the tests, the flow and the runs, none of them mended,
are listed in `runs/weaknesses.rst`.

### Open items

Each has its row in `signoff/pending`.

| Item | Figure | Cause, and what has been done |
|---|---|---|
| Top layout of the repaired RTL | T27 at `5_17_eco_line_hold`: setup -128.3 ps at SS (func), hold +3.6 ps at SS (func), shift hold +3.6 / +1.9 ps at SS / FF, the flow's figures | `5_18_eco_flat_hold` (stopped on output-port keys, 163 pins needing delay for shift hold flat), `6_final`, the GDS and the top's measurements have not run on the repaired RTL; setup misses on clock-gate enables behind `cell_ready` and in `u_slice7` behind a capture-hold chain (`runs/top_run21.rst`); the router's 204 violations in T26's `5_3_eco_electrical` are not in the database by sign-off's `routing` check (`runs/top_run20.rst`) |
| Top sign-off | none of a finished layout on the repaired RTL; T19 (acdce6c): open on the line-port hold row | the 'tool:' row (the command's mean clock arrival leaves the partitions out, so the 512 line-port endpoints read -195.1 ps at SS on T19 while flat timing meets them); tried again with the slack check alone on T27's `5_7_eco_scan_hold`, which reads the same fault (-232.9 / -179.4 / -154.2 ps at SS / TT / FF), setup -104.3 ps at SS and shift hold -5.6 ps at FF (`runs/top_run21.rst`, section 3); setup at SS and the record check (`runs/signoff.csv` holds T19's figures) are listed as misses |
| Partition flops and chains | 9,555 flops, chains of 2,389 (P13) against 8,000 and 2,000 | residues, slot store, FIFO and Cm rows exceed the plan's estimate |
| lclk tree | 337.1 to 458.0 ps, 121.0 ps spread at SS (P13) against 350 and 80 ps | one gated tree for most of the partition's flops |
| cclk through the hierarchy | 730.8 to 990.1 ps at SS (259.3 ps spread) against 595 and 100 ps (flat, T19 with P11, acdce6c) | the top's tree balances its registers to the partitions through long delay chains, and its gated branches are balanced coarsely |
| SRAM clock advance | -19.8 to +44.3 ps at FF against 45 ps (T19 with P11, acdce6c) | the top's tree does not set the memory pins' offset to the plan's figure; memory input hold met flat (+9.6 ps) |
| Top utilization | 60.28 % east of the partitions against 52 % (T19, acdce6c); T25 sized at 51.9 % at its floorplan | the tree, repair and hold buffers grow the top's cells after the floorplan; a wider outline (T23) read -193.6 ps at global route and was taken back |
| Top cell count | 38,735 cells after synthesis, buffers and ties aside, against 34,000 (sign-off of T10b, acdce6c; not counted by sign-off on a65c33f) | sign-off's size check allows 1.5 times the limit and passes it |
| Mutant survivors | four at the top (CI on 493daf4, as on e4abed1 and f2969bc), four in the partition (P13) | each argued in `runs/bench_run1.rst`, `runs/bench_run2.rst` and `runs/port_run7.rst`, not proved; `byte_pack.sv:437` not analysed |

### Targets

Each target of the specification against the measured result, with the run and commit
that produced it. Slack is in ps; SS, TT and FF are the slow, typical and fast corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell bus load, 256 ODU0 | at least 70.5 % | 71.15 % | sign-off bench, P13 (a65c33f) |
| Uncontended latency | at most 15 cclk cycles | 13 (partition's bench), 14 (top's bench, T19) | sign-off bench, P13; T19 on acdce6c |
| Testbench runs on RTL | all pass | 12 of 12 (25 of 25 items) | bench of a65c33f |
| Counter visibility at the rated clocks | a read 5 pclk cycles after the event | at most 21.2 ns from a count to the registering pclk edge (limit 22.0 ns) | `make counter-visibility`, a65c33f |
| Coverage, lines / branches | 90 % / 90 % | 99.58 % / 99.16 % (top); 99.42 % / 98.75 % (partition) | CI on 493daf4 (as on e4abed1); P13 sign-off |
| Mutants caught, top, all / control logic | 85 % / 70 % | 27 of 30 / 19 of 20 | CI on 493daf4 (as on e4abed1) |
| Mutants caught, partition, all / control logic | 85 % / 70 % | 29 of 30 / 17 of 20 | P13 sign-off |
| Setup at SS, partition, func | 0 or more | +14.2 (sign-off) | P13, a65c33f |
| Hold, partition, both modes | 0 or more | +2.1 over all corners (sign-off); func +29.8 / +17.5 / +7.6, shift +2.2 / +3.7 / +3.4 at SS / TT / FF (`hold_report.tcl`) | P13 |
| Hold buffers, partition | under 8 % of cell area | 3.49 % | P13, `hold_report.tcl` |
| SLVT share, partition | at most 35 % | 22.5 % of cells | P13 final netlist |
| Utilization, partition | 58 % | 59.45 % | P13, `utilization.tcl` |
| Partition flops | at most 8,000 | 9,555 (missed) | P13 |
| Longest scan chain, partition | at most 2,000 | 2,389 (missed); `scan_shift_sim.py` passed | P13, `scan_report.py` |
| lclk insertion delay / skew, SS | 350 / 80 ps | 337.1 to 458.0 / 121.0 ps (missed) | P13, `clock_report.tcl` |
| cclk, pclk in the partition, SS | within 595 ps through the hierarchy | 228.6 to 267.8 / 236.5 to 281.8 ps | P13, `clock_report.tcl` |
| Static IR drop, partition | 1 % | 0.35 % (VDD), 0.37 % (VSS) | P13 sign-off |
| Four-state reset | no unknown control output | pass at both levels: the partition alone (control outputs known from 80.3 ns), and the top with its partitions (4 control outputs known from 80.3 ns to 1,200 ns) | P13 and T25 synthesized netlists, a65c33f, `fourstate_sim.py` |
| Setup at SS, top, func | 0 or more | -128.3 after `5_17_eco_line_hold` (-129.3 after `5_12_eco_corners`, -187.3 after `5_11_eco_capture_setup`, -109.5 after `5_8_eco_corners`; flow's extraction; not finished); -104.3 by sign-off's slack check on `5_7_eco_scan_hold` | T27, ef36a9c |
| Hold, top, func, SS / FF | 0 or more | +3.6 at SS after `5_17_eco_line_hold` (flow); at FF one scan input at -1.8 in that stage's own FF session, given a delay cell by `5_13_eco_scan_hold` (not finished); sign-off's slack check on `5_7_eco_scan_hold`: -232.9 / -154.2, the line ports of the 'tool:' row | T27, ef36a9c |
| Hold, top, shift, SS / FF | 0 or more | +3.6 / +1.9 after `5_16_eco_tclk_trim2` (flow; not finished); flat on `5_17_eco_line_hold`: 163 top-level pins under +3 ps at some corner, 23 of them cell bus outputs (worst -10.4 at FF), not mended since `5_18_eco_flat_hold` stopped; sign-off's slack check on `5_7_eco_scan_hold`: +1.0 / -5.6 | T27, ef36a9c |
| Detailed route, top | no violation | 0 at the end of every route of T27 (router's count); sign-off's `routing` check read 0 on T26's `5_3_eco_electrical` (whose router counted 204) and `5_7_eco_scan_hold` | T27, ef36a9c; T26, 493daf4 |
| Hold buffers, SLVT share, utilization, flops, chains, clock trees, flat timing, scan shift, DRC, LVS, IR, top | as the specification | not measured on the repaired RTL; T19 on acdce6c: hold buffers 9.03 %, SLVT 17.4 %, utilization 60.28 %, 11,696 flops, longest chain 1,950, flat timing met in both modes, DRC and LVS pass | T19, 9fd4018 (`runs/top_run14.rst`) |
| Cells after synthesis, buffers and ties aside | at most 52,000 / 34,000 (partition / top) | 38,743 / 38,735 (sign-off size, which allows up to 1.5 times the limit) | P13 / T10b sign-off |
| Die outline at 1.6 | 58 % / 52 % | 316.4 × 506.3 um derived; the build uses 293.3 × 518.4 um | plan, section 4.9 |

## Using it

The project needs these tools on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The CI checks (also run by `.ci/run`): model tests, `signoff run --only lock,design,bench,coverage,mutants` at the top, `--only lock,design` at the partition, the partition's flow through global placement with its floorplan and scan checks, and `signoff run --early` on both levels |
| `make port` | The partition from RTL to GDS, with its views in `build/gmp_port/final/` (Liberty for SS, TT and FF, and a shift view at SS whose tclk latency the top balances to) |
| `make port-early-views` | Partition views from its global-route database, for `make top PARTITION_VIEWS=build/gmp_port/early` |
| `make top` | The top from RTL to GDS, reading the partition's views; its capture stage times the database before it flat in three sta sessions side by side (about 20 GB), its line-input stage in four sessions, two side by side (about 18 minutes), and its flat-hold stage in three sessions side by side and then one (about 15 minutes, about 6 GB a session while it loads) |
| `make port-reports`, `make top-reports` | The project's measurements of each level: flops, SLVT share, chains, utilization, hold buffers, and the partition's clock trees |
| `make line-port-room` | Four flat sessions (shift at SS, TT and FF, func at SS), then `line_port_room.py`: the delay each line input would need at the top to meet shift hold flat, against its setup in func |
| `make sram-advance` | The memories' clock advance over the registers that launch into them and their input hold, flat at FF in func (`sram_advance.tcl`, one session, about 13 minutes); fails under 45 ps of advance or 0 ps of hold |
| `make flat-timing` | Flat timing of both levels' final netlists and parasitics in sta, setup at SS and hold at SS, TT and FF in both modes, the top's data ports against the flat mean clock arrival, and each clock's insertion and spread through the hierarchy; six sessions side by side, about 36 GB of memory |
| `make -k signoff` | Both levels, then `signoff run` on each and the project's own measurements; `-k` goes on past a measurement that misses its target |
| `make bench` | The testbench on the RTL through `signoff` |
| `make reset-skew` | The directed reset bench (`tb/reset_skew_tb.sv`, Verilator): one synchronizer's first stage resolves an edge late, and the first access after the reset and the partitions' resets against the top's are checked |
| `make counter-visibility` | `port_regs` and `ingress_regs` alone at the rated clocks (`tb/counter_visibility_tb.sv`, Verilator): 3,000 single counts each at random gaps, the worst time from a count to the pclk edge that registers it for a read, against 22.0 ns; then 65,540 counts each, after which FIFO_DROPS and RING_DROPS_0 must read 0xFFFF and CELL_COUNT its count modulo 65,536 |

`DRT_END_ITER=0` stops the detailed router after its first pass and keeps the database
with its violations counted, as runs P3 and P4 did; left empty, as in every later run,
the router runs until it converges or ends its passes. Violations that a route leaves,
in `5_2_route` or in any ECO stage, do not stop the flow: the stage keeps them in its
database, its summary (`build/<level>/reports/<stage>.summary`) gives `route_violations`
and the router's report names each one, and sign-off's `routing` and `drc` checks judge
the final layout. From an empty build folder the partition takes about 50 minutes and the
top about 80 minutes to `5_3_eco` at `THREADS=12`; in T27 the ECO stages from
`5_5_eco_skew` to `5_17_eco_line_hold` took 5 to 10 minutes each, `5_8_eco_corners` 42
and `5_12_eco_corners` 30 minutes, and the capture, line-input and flat-hold tables about
10 to 20 each (`runs/weaknesses.rst`, section 3). `THREADS`
(default 8) sets every tool's thread count; at a fixed count the stages repeated their
figures from run to run (T27 ran `5_5_eco_skew`, `5_7_eco_scan_hold` and
`5_8_eco_corners` twice each with the same figures), but global route of T13 differed from
T12b's with the same flow and inputs (cause not found).

The test command is `make ci`. `.ci/run` installs what it uses and runs it; on a fresh
clone of 8022052, with an empty HOME and an environment holding only PATH and FLOW_HOME,
it printed `ci: 8 passed, 0 failed` in about 25 minutes (as on 6525d78): model tests, the top's bench with
coverage and mutants (lines 99.58 %, branches 99.16 %, mutants 27 of 30 and 19 of 20, the
same four survivors), the partition's design, `make reset-skew`, `make
counter-visibility`, the partition placed with its floorplan and scan checks (the
chain-length miss open as listed), and `signoff run --early` on both levels. CI does not
run the top's ECO stage scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` partition units, `top/` top units |
| `tb/` | Top-level testbench, its model package, the reset skew bench, the counter visibility bench, and SRAM and clock-gate models |
| `model/`, `tests/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the openroad stage scripts |
| `scripts/` | Measurements that `signoff` does not make, and the CI sequence |
| `signoff/` | Sign-off configurations, the specification's locked limits, open items |
| `doc/` | Interface specification, plan, design review, integration notes |
| `runs/` | Run table, run records, sign-off record and the layout pictures |
