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

![Top after routing and its ECOs (run T19): partitions in the west column with the port-buffer strip beside them, banks and stamp RAMs to the east](runs/gmp_ingress_t19.png)

![Partition after routing (run P13, repaired RTL of a65c33f)](runs/gmp_port_p13.png)

The top's picture is the final database of run T19, built from the RTL of acdce6c; the
partition's is run P13 (`runs/port_run7.rst`), built from the repaired RTL of a65c33f with
the flow of fa48d86.
T19 is the top's run of record (flow of 9fd4018, record `runs/top_run14.rst`): run T18
(flow of b227325, `runs/top_run13.rst`, the whole top rebuilt from synthesis on a new
machine with the stage `5_17_eco_line_hold`) continued with one more stage,
`5_18_eco_flat_hold`, that puts delay cells at the top pins behind the endpoints that flat
timing still found short of shift hold. Both read partition run P11, rebuilt on the new
machine with P10's and P11's stage figures and sign-off (`runs/port_run5.rst`, sections 6
to 8). Every run is listed in `runs/runs.rst`, the trials and dry runs of the new stages
among them. Figures below that name T11c to T18 come from earlier runs of record
(`runs/top_run6.rst` to `runs/top_run13.rst`).

## Status

In short, at this commit:

- **RTL**: five faults of the RTL of acdce6c are mended, each with a test that failed
  before its mend (records `runs/bench_run2.rst` and `runs/bench_run3.rst`). The testbench
  passes 12 of 12 runs on a65c33f, and CI passed 8 of 8 on f2969bc, 93f06d1 and 2219959.
- **Partition**: signed off on the repaired RTL (run P13, `SIGNOFF PASS gmp_port: 26
  passed`, record `runs/port_run7.rst`).
- **Top**: not signed off. Its layout of record (T19) and that sign-off are of the RTL of
  acdce6c. On the repaired RTL, run T21 on P13's views (record `runs/top_run15.rst`) read
  -77.7 ps of setup at SS after its first ECO stages, and run T22 (`runs/top_run16.rst`,
  synthesis buffers removed at the floorplan) -73.7 ps after `5_3_eco`, in both mostly from
  `u_slice0.cell_full` into the cell output register and pool, whose clock arrives 134 ps
  before the launch clock. T22's second ECO stage did not route clean in three starts (96
  to 103 violations in the slices' channel, held for 60 passes), so the run was stopped.
  Run T23, in an outline widened for 52 % on the cell area as the flow grows it (70f536e,
  `runs/top_run17.rst`), read -193.6 ps at global route against T22's -71.0 ps and was
  stopped; the outline was taken back (29a2f3c). Run T24 (`make top THREADS=12`, record
  `runs/top_run18.rst`) keeps T22's outline, holds the core reset's synchronizer at
  mid-height (b6aac8a, a16e4a2) and pads the ECO stages' new cells (2219959, 84b1cb7); it placed
  at -20.7 ps of setup at SS (TNS -1,397 ps, 152 endpoints, no partition's `crst_n` pin
  among them) and was building its clock trees when this was written; its later stages,
  flat timing and sign-off have not run. Every top-level layout figure below that
  names T10 to T19, P10 or P11 belongs to the RTL of acdce6c and says nothing about the
  current RTL.

The repairs. Commits 4f1f303 to 0758335 mend four faults of the RTL of acdce6c (record
`runs/bench_run2.rst`): a core reset no longer lets the crossing FIFO count dropped words
(FIFO_DROPS read 14 to 375 after core resets of 4 to 128 cclk cycles under 32 ODU0s at
Cm = P, now 0), a port register access that waits through an APB reset is answered with
the register's value, `crst_n` and `prst_n` are synchronized once in the top and passed to
the partitions so that the whole block leaves each reset at the same edge, and the
counters cross to pclk as a held snapshot, so that a clear can no longer be read as a mix
of old and new bits. Commit a65c33f mends a fifth fault, of that snapshot crossing (record
`runs/bench_run3.rst`): after a line or core reset, and after power-up, a counter's pclk
copy kept its value from before the reset, or its power-up contents, until the first
snapshot after the reset reached pclk, about 9 pclk cycles after the reset had ended. The
reset now clears the pclk copy through a synchronized clear, and reads take the hold
register while its capture is due, so a count reaches a read one pclk edge sooner (`make
counter-visibility`: at most 21.2 ns from a count to the pclk edge that registers it,
against the 22.0 ns that give the interface specification's 5 pclk cycles at the rated
clocks, section 7.3; 25.2 ns before). The testbench reads every counter with the first
setup phase in the first pclk cycle after line resets, core resets and the power-up resets
(test=apb runs from Verilator's random fill), and its runs start 4 pclk cycles after the
resets again; on the RTL of 9eccc12 (as 0758335) reset_line, reset_core and overflow read
2, 0x19 and 0x33 for 0, and test=apb from the random fill reads power-up contents.
Partition run P12 and top run T20, of 0758335, are superseded: P12's sign-off had failed
gatesim (the snapshot assertion from random starts, which a65c33f arms once pclk has seen a
reset's clear end) and record, and T20 ended in its first ECO stage with the last
session.

The partition is **signed off** on the repaired RTL: `signoff run signoff/gmp_port.toml -j 3
--record` on run P13 (RTL of a65c33f, flow of fa48d86, `make port THREADS=8`, record
`runs/port_run7.rst`) ended `SIGNOFF PASS gmp_port: 26 passed` (setup +14.2 ps at SS, hold
+2.1 ps, gatesim from seeds 1 to 3 and all ones, mutants 29 of 30 and 17 of 20). Before the
repairs, the same command on run P10 ended `SIGNOFF PASS gmp_port: 26 passed`, and again on
the testbench of 74ad644 with signoff 1.6d. After the build folder was lost again, `make port THREADS=8` rebuilt it from the flow
of 0b264a8 with the same stage figures (run P11), and `signoff run signoff/gmp_port.toml -j 7`
on it ended `SIGNOFF PASS gmp_port: 27 passed` (setup +18.2 ps, hold +3.6 ps). Its `_min`
views for hold now come from a session of their own and lie 13.9 to 20.5 ps before the model
at FF (they had been stale, and about 6 ps late).

The top is **not signed off**: `signoff run signoff/gmp_ingress.toml --record` on run T19
(after P11's own sign-off on the same machine) ended `SIGNOFF OPEN gmp_ingress (not signed
off): 28 passed; open: slack`, as on T17 and T18. The one open item of sign-off is the hold
of the 512 line-port endpoints (-195.1 ps at SS, as T18; T17: -244.5), a fault of the
command at the top whose pending row starts with 'tool:', tried again on every run since
T10b, twice on T18 (the second after the command's notes on closing were corrected) and on
T19, with flat timing standing in.
Every other endpoint meets setup and hold at every corner in both modes (setup +0.3 ps at
SS, shift hold +13.5 / +10.3 / +3.1 ps), and electrical, levels and every other check pass.
**Flat timing now meets every slack** in both modes at every corner: shift hold +3.2 / +5.6 /
+3.1 ps at SS / TT / FF (T18: -12.7 / -6.2 / -1.5 ps on 31 / 7 / 5 endpoints), func setup
+0.3 ps at SS and hold +13.5 / +10.5 / +3.1 ps, the line ports included; its report still
ends in FAIL on the clock trees' insertion and spread, which are open. The 26 tclk trees of
shift lie within the 100 ps at every corner (92.3 / 80.9 / 96.0 ps at SS / TT / FF).
`make top-reports` passes on T19 (hold +13.5 / +10.2 / +2.9 ps in both modes by
`hold_report.tcl`, hold buffers 9.03 %). `make sram-advance`, first run on T19, finds the
memories' clock pins only -19.8 to +44.3 ps ahead of their launch registers at FF against
the plan's 45 ps (open), while their input hold is met (+9.6 ps at worst). These layouts
are of the RTL of acdce6c (section 4.9 of the plan gives the outline derived from it); both
levels were routed clean and reached GDS from `make` on that RTL.

What holds, with the run that showed it:

- Top run T19 (flow of 9fd4018, T18 continued from `5_17_eco_line_hold`): stage
  `5_18_eco_flat_hold` timed `5_17` flat in four sessions (`flat_hold_table.tcl`), traced
  each endpoint under +10 ps of shift hold to one pin at the top (its own data pin, the
  partition input pin its path enters by, or the branch where a partition's path enters
  the top's logic), and put 73 delay cells (52 HB1, 20 HB2, one HB3) at the 73 pins under
  +3 ps at some corner, each sized by the change of arrival at its pin to reach +10 ps at
  every corner (`flat_hold_need.py`) while aiming to keep 30 ps of flat func setup at SS
  (the line inputs came out at +20.7 ps, its estimate about 10 ps low); 131 nets rerouted
  clean. Flat timing met in both modes at every corner; sign-off as on T18 with
  shift hold +13.5 / +10.3 / +3.1 ps, power 305.32 mW, figures in `runs/signoff.csv`.
- Top run T18 (flow of b227325, rebuilt from synthesis): stage `5_17_eco_line_hold` put 501
  delay cells (HB1 to HB4, up to two in series) between 496 line inputs and their partition
  pins, each sized from flat tables of `5_16` to bring the input to +10 ps of shift hold at
  every corner while keeping 30 ps of flat func setup at SS; 997 nets rerouted clean. Flat
  timing: line-input shift hold from 388 misses at FF to 4 (worst -1.5 ps), func line setup
  +70.5 ps at SS, func timing otherwise unchanged. Sign-off with `--record`: 28 passed,
  setup +0.3 ps at SS, shift hold +6.7 / +5.4 / +2.8 ps, power 305.31 mW, figures in
  `runs/signoff.csv`.
- Partition run P10 (RTL of acdce6c, flow of 8537da6): sign-off passed placement, size,
  structure, design, lvs, crossings, grid, parasitics, electrical, slack (setup +18.2 ps,
  hold +3.6 ps over both modes and all corners), corners, equiv, bench (18 of 18), routing,
  power (16.80 mW), clocks, constrained, sdc, exceptions, ir, coverage, rtl, drc, gatesim and
  mutants. Its three clock trees are balanced behind the tclk pin in mode shift.
- Top run T17 (flow of dd1f208, T16 continued from `5_15_eco_tclk_trim`): `eco_tclk.tcl` a
  third time took one buffer off u_port3's tclk chain and put one onto u_port7's. Flat
  timing: the 26 trees of shift spread over 92.3 / 80.9 / 96.0 ps at SS / TT / FF (T16:
  85.5 / 95.4 / 106.4), within 100 ps at every corner; shift hold -42.4 / -34.6 / -48.2 ps
  (T16: -39.1 / -52.0 / -61.0), the worst now u_port7's line ports at SS, since its added
  buffer gave twice the delay the stage predicted. Sign-off with `--record` as on T16: 28
  passed, setup +0.3 ps at SS, shift hold +6.7 / +5.4 / +2.8 ps, power 305.23 mW, figures in
  `runs/signoff.csv`.
- Top run T16 (flow of 946bf2b, T15 continued from `5_13_eco_scan_hold`): a new stage
  (`eco_tclk.tcl`, run twice) measures SS, TT and FF each in a session of its own and sets
  each partition's tclk pin and the top's pclk branch against the top's cclk tree at the
  three corners at once, by removing balance buffers and adding RVT buffers or 50 um detour
  pairs of SLVT buffers, on nets that carry a clock in shift alone. Flat timing: the 26
  trees of shift now spread over 85.5 / 95.4 / 106.4 ps at SS / TT / FF (T15: 217.6 /
  163.9 / 154.0), the capture misses into the slices at FF fell from 440 to 5 (worst
  -20.6 ps), and shift hold misses from 702 to 381 endpoints at FF (-61.0 ps), nearly all
  of them the line ports against the flat mean; mode func flat as on T15.
- Top run T15 (flow of a157fc3, T14 continued from `5_9_eco_scan_hold`): flat timing in mode shift showed that
  a partition's cclk flops take tclk through its own pin and multiplexer while the slices
  take it through the top's tree, and that the partitions' func views give sign-off no arc
  from tclk for these capture paths. A new stage (`eco_capture.tcl`) reads flat tables of
  `5_9` at SS, TT and FF and puts 1,613 delay cells in 704 chains on the partitions' `wd_*`
  nets into the slices; `eco_capture_setup.tcl` took back the chains whose setup, read on
  the extraction, fell under +3 ps, and `eco_corners.tcl` ran once more. Sign-off as for
  T14 (28 passed, setup +0.3 ps at SS); flat shift hold -44.8 / -48.4 / -70.2 ps at
  SS / TT / FF on 55 / 189 / 702 endpoints (T14: 370 / 1,128 / 1,956).
- Top run T14 (flow of d0ceeac, T13 continued from its last ECO database): sign-off passed
  28 checks, slack open only on the line-port tool row: setup +3.7 ps at SS, hold met at
  every corner in both modes on every other endpoint, electrical (the slew pin of T13
  mended), levels and drc among them. Its new stage (`eco_corners.tcl`) times SS and FF each
  alone, with the extraction read before the SDC, as sign-off does; the flow's other stages
  read the SDC first, so their port budgets counted from another reference register
  (896.6 ps against sign-off's 924.3 ps), which had hidden T13's -15.4 ps.
- Top run T13 (flow of 5303c1d on P11's views): sign-off passed drc (312 of 1,560 windows),
  lvs, routing, macros, grid, ir, equiv, rtl, gatesim, power (304.95 mW), corners,
  parasitics, clocks (port skew included), sdc, constrained, exceptions, structure,
  crossings, placement, size, design, bench (25 of 25), coverage, mutants and goals, and
  the levels check itself; hold in shift at every corner. Its useful-skew ECO
  (`eco_skew.tcl`) took the extracted setup at SS from -48.2 ps to -7.1 ps in the flow.
- Top run T12b (flow of 3fd3bda on P10's views): sign-off passed 27 checks, with setup at
  SS -1.4 ps on two endpoints.
- Top run T11c (flow of 3ccdc8d on P10's views): `signoff run signoff/gmp_ingress.toml --record`
  passed 28 checks, among them drc (on 312 of 1,560 windows, as the command draws them), lvs,
  routing, macros, grid, ir, equiv, power (304.8 mW), corners, parasitics, electrical, clocks
  (port skew included), sdc, constrained, exceptions, structure, crossings, bench (25 of 25),
  coverage, mutants, gatesim, levels and rtl, and wrote its figures to `runs/signoff.csv`.
  Hold in mode shift is met at every corner. The setup paths from cell_ready into
  u_cell_out's pool, open since T10, now pass.
- Flat timing of T19 with P11 meets both modes at every corner (func setup +0.3 ps at SS,
  func hold +3.1 ps and shift hold +3.1 ps at FF, the worst), the line and scan ports
  included.
- The scan shift simulation passes through all 38 chains of the top with its partitions
  (T11c and every top run since, T19 the last: longest chain 2,399 flops in 2,462 shift cycles) and through the
  four chains of P10 alone, each exactly its length.
- The four-state reset simulation passes on the synthesized netlists of both levels
  (RTL of acdce6c), and again on both synthesized netlists of 0758335 (T20's and P12's
  synthesis). On the RTL of 4f1f303 it had failed (`wd_valid` and
  `wd_flush` unknown from 310.6 ns), which 0758335 mended.
- On the repaired RTL (a65c33f): the testbench passes 12 of 12 runs (25 of 25 items) with
  FIFO_DROPS expected 0 after every core reset and every counter read 0 from the first pclk
  cycle after its reset, `make reset-skew` passes, and `make counter-visibility` passes
  (port_regs 21.2 ns, ingress_regs 20.5 ns over 3,000 counts each, limit 22.0 ns; the RTL
  without the read of the hold register reads 25.2 and 24.5 ns and fails).
- CI on a fresh clone with an empty HOME (`.ci/run`): `ci: 8 passed, 0 failed` on f2969bc,
  93f06d1 and 2219959 (the counter-visibility check added); `ci: 7 passed, 0 failed` on 5efbfad,
  f48ddcf and 2f83e91 (the repaired RTL and its tests, on 2f83e91 mutants 27 of 30 and 19
  of 20 and 34.5 s of simulation, `make reset-skew` among the checks, about
  35 minutes each on a machine busy with a layout run); before the repairs `ci: 6 passed, 0 failed` on b6b7c79,
  3f3f3e4 and 8884383.

What is open, each with its figure in `signoff/pending`:

| Item | Figure | Cause, and what has been done |
|---|---|---|
| Top hold at the line ports | -195.1 ps at SS on 512 endpoints (sign-off, T19 as T18; T17 and earlier -244.5) | a fault of the sign-off command at the top (pending row starting 'tool:', tried again on signoff 1.6d on every run from T10b to T19 with the same fault): its mean clock arrival leaves the partitions out, and every lclk register lies inside them. Flat timing, which counts the ports from the partitions' flops, stands in: func line hold +132.0 / +81.3 / +51.1 ps at SS / TT / FF, setup +20.7 ps at SS, shift line hold +16.5 / +9.2 / +4.6 ps (T19 with P11; T18: +128.5 / +76.7 / +47.1 and +70.5) |
| Layout of the repaired RTL | partition signed off (P13), top run T24 not landed | T24 runs on P13's views from the floorplan of a16e4a2; T21 (setup -77.7 ps after its first ECO stages), T22 (second ECO stage not routed clean) and T23 (wider outline, -193.6 ps at global route) are superseded; P12 and T20 were of 0758335, before the counter repair of a65c33f; every top-level layout figure in this file is of acdce6c |
| Partition flops and chains | 9,552 flops, chains of 2,388 (P12, 0758335; P10: 9,593 and 2,399) | residues, slot store, FIFO and Cm rows exceed the plan's estimate |
| lclk tree | 343.2 to 452.9 ps, 109.7 ps spread (SS, P12; P10: 353.7 to 468.2, 114.4) | one gated tree for most of the partition's flops; limits 350 and 80 ps |
| cclk through the hierarchy | 730.8 to 990.1 ps at SS (259.3 ps spread) against 595 and 100 ps; pclk spread 179.7 ps (flat, T19 with P11, as T16 to T18) | the top's tree balances its registers to the partitions through long delay chains, and its gated branches are balanced coarsely |
| SRAM clock advance | -19.8 to +44.3 ps at FF over the registers that launch into the memories, against 45 ps (T19 with P11, `sram_advance.tcl`, first measured on T19) | the top's tree does not set the memory pins' offset to the plan's figure; the memories' input hold is met flat at FF all the same (+9.6 ps at worst), each input driven by an inverter or buffer after its launch flop and none by a hold buffer or delay cell (whether hold repair added delay further up was not read) |
| Top utilization | 60.28 % east of the partitions against 52 % (T19; T18: 60.27 %) | the tree, repair and 9,549 hold buffers (the shift capture chains, line-input and flat-hold cells among them) grew the top's cells after the floorplan; the outline that gives 52 % is derived in the plan, section 4.9, and not applied; run T23 widened the east region for 52 % on the grown area (die 304.992 um wide) and read -193.6 ps of setup at global route against T22's -71.0 ps, so it was taken back |
| Top cell count | 38,735 cells after synthesis, buffers and ties aside, against the ceiling of 34,000 | sign-off's size check passes it, since it allows 1.5 times the limit; the top's own logic (slices, pool, output register) is larger than the plan's estimate of 17,000 |
| Weaknesses of the flow found in T13 to T19 | not measured | `eco_flat_hold.tcl` (T19) reads each chain's late delay up to about 10 ps low, since the pin's old wire loses its extraction in its session (flat func setup at the line inputs came out +20.7 ps where it kept 30 ps), takes a key's branch from the first corner's table that lists it, leaves the endpoints between +3 and +10 ps alone (the worst after it, +3.1 ps at FF, is one), and carries a third copy of `early_arrival` and `late_arrival` (their home is `eco_lib.tcl`; moving them reruns `5_10` and every stage after it); the func session of its tables waits for the three shift sessions, whose keys it reads; `eco_line_hold.tcl` sizes each chain by its delay in a session at SS whose new nets carry no wire, and takes the delay at TT and FF as HB4xp67's share of it for every cell size (HB1 to HB4), which left four inputs short at FF in T18 (T19's stage mended them); it bounds the chain by its late delay against flat func setup from the table of the stage before, not timed flat after each change; `eco_tclk.tcl` takes each partition's tclk latency from pin to cclk tree as a constant from flat timing of T15 with P11 (`TOP_TCLK_PARTITION_LATENCY`), which a new partition run needs measured again and which the stage does not check, and it folds in an offset between its top-level sessions and flat timing at the top's cclk registers (22.7 / 13.8 / 9.0 ps at SS / TT / FF, cause not found) as common to every tree; its model of an added buffer or detour pair missed by up to 58 ps on one pin (buffers legalized up to 22 um from the pin, removed buffers slower than the chains' mean, detour nets measured together with the feed's), so it ran twice for T16 and still left u_port3 30 ps off, and in T17's third run the one buffer it added at u_port7 gave 59.9 / 40.0 / 28.1 ps at SS / TT / FF against 28.1 / 19.4 / 14.2 predicted (why not examined); with SS, TT and FF loaded in one session the tclk arrivals at TT and FF came out 5 to 14 ps off their one-corner values (why not found), so it measures each corner in a session of its own; the partitions' views clock their APB pins from the top's pclk tree in shift, which the partitions themselves do not do; `eco_tclk.tcl`'s header still says the pclk branch takes the same kinds of delay as the partitions and its goal comment that the pclk tree sits level with the cclk tree, whereas 946bf2b builds that branch of RVT buffers alone to 50 ps ahead; it collects the partitions twice and keeps a `TCLK_MAX_PAIRS` setting that no stage uses, and its `driver_of`, `loads_of` and chain walk repeat what `shift_balance.tcl` and `eco_capture.tcl` write inline (left as they are, since any edit to the script reruns both stages after the run of record's sign-off); `eco_capture.tcl` judges setup on nets whose extracted parasitics its own edits dropped, so it read its moved loads without wire (T15: -166.9 ps after extraction), and `eco_capture_setup.tcl` takes chains back afterwards rather than the first stage sizing them on estimated wires; its delay at TT and FF is a fixed share of the delay at SS, checked only by flat timing after the run; `eco_capture_setup.tcl` moves the load nearest the endpoint on each failing path and removes chains whole or by a fixed cell delay, without timing each change; the partitions' timing views that sign-off and the top's timing read are written in mode func (the one shift view, at SS, gives the flow's tclk balance its latency only), so they time no path from a partition's tclk pin; `capture_netlist.tcl` repeats `final.tcl`'s renaming of instances that share a net's name and its list of physical cells (one procedure in `design.tcl` would serve both, but changing `design.tcl` or `final.tcl` reruns both levels); every stage before `eco_corners.tcl` reads the SDC before its parasitics (`open_stage` in `design.tcl`), so its port budgets count from a reference register chosen without wire delay, and the flow's sessions with SS and FF loaded together read hold at FF about 6 ps better than FF alone (cause inside the timer not found); `eco_corners.tcl` guards hold at FF by the setup gain at SS, checked by its FF session after the stage, not for each change; a stage script edited while its stage runs is read half old and half new (T14's first attempt); `eco_corners.tcl` and `eco_corners_fast.tcl` print the reference registers from an internal array of the sign-off command's SDC helper, for the log only; `eco_electrical.tcl` collects port registers with one `get_fanin` over all outputs, which returns the ports themselves, so its set holds only the input side (`eco_skew.tcl` asks one port at a time); `eco_skew.tcl` bounds a delay by the hold slack at data pins, not scan inputs, and its own session keeps the input budgets' reference register of the SDC read before the delays; the routed-change helpers do not count pin swaps as changed cells; global route of T13 differed from T12b's with the same flow and inputs; `eco.tcl` protects only each endpoint's worst path; the older ECO stages keep their own copies of the helpers now in `eco_lib.tcl`; `hold_report.tcl` (dd1f208) writes out again the opening sequence of `eco_open_extracted` in `eco_lib.tcl` (extraction, SDC, extraction), since that file belongs to the top and the script also serves the partition; the right place for one shared procedure is `design.tcl`, and changing it reruns both levels |
| Weaknesses of the repairs and of runs P13 to T24 | not measured | The clear of a counter's pclk copy during a reset (a read 3 source and 5 pclk cycles after the reset is sampled returns 0) and the figure for events in the first 20 source cycles after a reset (24 source and 3 pclk cycles) are derived from the RTL, not measured; the testbench's resets last 24 cycles or more before its reads. The 22.0 ns bound of `make counter-visibility` rests on the count changing 2 source cycles after the edge that takes the beat, read from `jc_check.sv` and `port_regs.sv`, not measured, and the top-level bench checks the 5 pclk cycles on 8 errors of one port only. The power-up reads from random flop contents rest on one run (test=apb, Verilator's fill with seed 1); other seeds were run by hand. The reset-pair test checks a flush length that the specification does not state; a single-cycle core reset from the top's synchronizer into the partitions at 1 GHz is timed but not proved in simulation; the line side's figures of section 9.5 (10 lclk cycles to take beats, 2 to ignore them) were not measured again; the bench's longest run nears its 40 s limit on a busy machine; `apb_read`'s table keeps reads that no caller collects. `TOP_TCLK_PARTITION_LATENCY` still holds the values measured with P11. The removal of synthesis buffers at the top's floorplan was judged at placement on one netlist, and it removes every BUF cell that synthesis left (none is known to be needed); the slew margins of `grt.tcl` (fa48d86) change the top's runs as well as the partition's. P13's mutant survivor `byte_pack.sv:437` is not analysed. T21's route was stopped by hand once and started again on the same inputs. CI last ran on 2219959 (8 of 8); it does not build the top's floorplan or ECO stages, so 9aceb64, 8fc3115, 2219959, 84b1cb7, 70f536e, 6a08378, b6aac8a and a16e4a2 are tried only by T22 to T24. T22 was stopped by hand in the second route of its second ECO stage. `eco_route.tcl` takes the pin of a DRT-1231 from the stage's own log, since the router's error carries only its code, and clears only the nets of that pin's cell. The wider outline of T23 was judged on one placement against T22's one placement, and the placements of T21 to T23 on the same netlist differed widely (setup after placement -166.5, -23.2 and -89.0 ps), so the comparison may owe as much to chance as to the outline. The synchronizer's region at mid-height rests on T23's paths and had not been judged at placement when this was written. The floorplan's message counts the BUF cells before `remove_buffers`, not those it removed (equal in the trial, where none was left) |
| Mutant survivors | four at the top (repaired RTL, CI on f48ddcf), two in the partition's draw of acdce6c | described in `runs/bench_run1.rst` and `runs/bench_run2.rst` (section 6) with the reason each cannot show at the ports; the arguments are not machine proofs. A second draw (`--seed 2`) leaves two more in slot_lookup.sv that only a multiframe too long for the bench's time limit reaches |

The table below gives each target of the specification against the measured result, with
the run and commit that produced it. Slack is in ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cell bus load, 256 ODU0 | at least 70.5 % | 71.15 % | sign-off bench, P10 and T11c |
| Uncontended latency | at most 15 cclk cycles | 14 | sign-off bench, P10 and T11c |
| Testbench runs on RTL | all pass | 12 of 12 (25 of 25 items) | bench of a65c33f; of 0758335 in `runs/bench_run2.rst`; T11c sign-off on 74ad644 before it |
| Counter visibility at the rated clocks | a read 5 pclk cycles after the event | at most 21.2 ns from a count to the registering pclk edge (limit 22.0 ns) | `make counter-visibility`, a65c33f |
| Coverage, lines / branches | 90 % / 90 % | 99.58 % / 99.16 % | CI on f2969bc (RTL of a65c33f); 99.57 / 99.14 on 5efbfad; T11c sign-off read 99.56 / 99.07 on acdce6c |
| Mutants caught, top, all / control logic | 85 % / 70 % | 27 of 30 / 19 of 20 | CI on f2969bc and f48ddcf (26 / 18 on 5efbfad); T11c sign-off read 27 / 19 on acdce6c |
| Mutants caught, partition, all / control logic | 85 % / 70 % | 29 of 30 / 17 of 20 | P13 sign-off (a65c33f); P12 read 30 / 17, P10 30 / 18 |
| Setup at SS, partition, func | 0 or more | +14.2 (sign-off) | P13, a65c33f (P12: +17.8, P10: +18.2) |
| Hold, partition, both modes | 0 or more | +2.1 over all corners (sign-off, P13; func +29.8 / +17.5 / +7.6, shift +2.2 / +3.7 / +3.4 at SS / TT / FF by `hold_report.tcl`); P12: +3.0 over all corners (sign-off; shift +5.4 / +7.2 / +2.3 at SS / TT / FF by `hold_report.tcl`); P10: +3.6 over all corners (sign-off); func +13.8 / +12.5 / +3.1, shift +13.8 / +12.5 / +3.1 at SS / TT / FF (`hold_report.tcl`; the script of dd1f208 reads the same on P11) | P10, P11 |
| Hold buffers, partition | under 8 % of cell area | 3.49 % (P13; P12: 2.53 %, P10: 3.24 %) | P13, `hold_report.tcl` |
| SLVT share, partition | at most 35 % | 22.5 % of cells (P13; P12: 18.1 %, P10: 17.4 %) | P13 final netlist |
| Utilization, partition | 58 % | 59.45 % (P13; P12: 58.94 %, P10: 59.19 %) | P13, `utilization.tcl` |
| Partition flops | at most 8,000 | 9,555 (P10: 9,593) | P13 |
| Longest scan chain, partition | at most 2,000 | 2,389 (P10: 2,399) | P13, `scan_report.py`; `scan_shift_sim.py` passed on P13 |
| lclk insertion delay / skew, SS | 350 / 80 ps | 337.1 to 458.0 / 121.0 ps (P10: 353.7 to 468.2 / 114.4) | P13, `clock_report.tcl` |
| cclk, pclk in the partition, SS | within 595 ps through the hierarchy | 228.6 to 267.8 / 236.5 to 281.8 ps | P13, `clock_report.tcl` |
| Static IR drop, partition / top | 1 % / 2 % | 0.35 % (VDD), 0.37 % (VSS) / pass (sign-off ir) | P13 / T11c |
| Setup at SS, top, func | 0 or more | +0.3 (sign-off) | T19, 9fd4018 |
| Hold, top, func | 0 or more | line ports -195.1 / -158.7 / -138.6 at SS / TT / FF (sign-off, tool fault), all else met (sign-off); +13.5 / +10.2 / +2.9 (`hold_report.tcl`, model views); flat +13.5 / +10.5 / +3.1 | T19 |
| Hold, top, shift | 0 or more | met (sign-off, on the partitions' func views: +13.5 / +10.3 / +3.1); +13.5 / +10.2 / +2.9 (`hold_report.tcl`); flat +3.2 / +5.6 / +3.1 | T19 |
| Hold buffers, top | under 10 % of cell area | 9.03 % (9,549 cells, the ECO stages' delay cells, capture chains, line-input and flat-hold cells counted) | T19, `hold_report.tcl` |
| SLVT share, top | at most 35 % | 17.4 % of cells | T19 final netlist |
| Utilization, top (east of partitions) | 52 % | 60.28 % | T19, `utilization.tcl` |
| Top flops | at most 12,000 | 11,696 | T19 |
| Longest scan chain, top | at most 2,000 | 1,950 | T19, `scan_report.py` |
| cclk through the hierarchy, SS | 595 ps, 100 ps skew | 730.8 to 990.1 ps (259.3 ps spread) | T19 with P11, flat timing |
| lclk through the hierarchy, SS | 350 ps, 80 ps skew | 333.4 to 447.0 ps (113.0 ps spread; T17: 447.1) | T19 with P11 (as T18), flat timing |
| tclk across the trees in shift | 100 ps | 92.3 ps at SS, 80.9 at TT, 96.0 at FF over the 26 trees (as T17 and T18) | T19 with P11, flat timing |
| SRAM clock pins | reported apart | 670.4 to 824.3 ps at SS, 402.0 to 496.1 ps at FF | T19 with P11, flat timing |
| SRAM clock advance over the launch registers, FF | at least 45 ps | -19.8 to +44.3 ps (missed); memory input hold +9.6 ps at worst | T19 with P11, `sram_advance.tcl` |
| Detailed route | no violation | 0 at both levels, after every ECO of record | P11, T19 |
| DRC and LVS | pass | pass at both levels (top drc on 312 of 1,560 windows, as the command draws them) | P11, T19 |
| Flat timing, setup SS / hold SS, TT, FF, both modes | 0 or more | func: setup +0.3 at SS, hold +13.5 / +10.5 / +3.1, line ports met; shift: setup +551.7 at SS, hold +3.2 / +5.6 / +3.1 at SS / TT / FF, line and scan ports met | T19 with P11, `flat_timing.tcl` |
| Scan shift simulation | pass | 4 of 4 partition chains, 38 of 38 top chains, each exactly its length | P10, T19, `scan_shift_sim.py` |
| Four-state reset | no unknown control output | pass at both levels (control outputs known from 80.3 ns) on acdce6c; pass at both levels on 0758335 | acdce6c, 0758335, `fourstate_sim.py` |
| Cells after synthesis, buffers and ties aside | at most 52,000 / 34,000 (partition / top) | 35,904 / 38,735 (sign-off size, which allows up to 1.5 times the limit) | P10 / T11c sign-off |
| Die outline at 1.6 | 58 % / 52 % | 316.4 × 506.3 um derived; the build uses 293.8 × 518.4 um | plan, section 4.9 |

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
routing must converge. `THREADS` (default 8) sets every tool's thread count; at a fixed count
the stages repeated their figures from run to run up to global route, but global route of T13
differed from T12b's with the same flow and inputs (cause not found).

The test command is `make ci`. From a clean clone of 5efbfad, with an empty HOME and an
environment holding only PATH and FLOW_HOME, `.ci/run` printed `ci: 7 passed, 0 failed`:
model tests (the tests of `flat_hold_need.py` among them), the top's bench with coverage
and mutants (lines 99.57 %, branches 99.14 %, mutants 26 of 30 and 18 of 20, 30.1 s of
simulation), the partition's design, `make reset-skew`, the partition placed with its
floorplan and scan checks (the chain-length miss open as listed), and `signoff run
--early` on both levels. The same CI passed on 2f83e91, after the flow change of fa48d86 (`grt.tcl`) and the
testbench's wait after the resets. The commits after it change documents and records, and
one folds the two copies of reset_core's FIFO_DROPS check into one task (`expect_no_fifo_drops`),
after which `signoff run --only design,bench` passed 12 of 12 runs with the same messages;
coverage and mutants were not drawn again on it. Since a65c33f the CI runs `make
counter-visibility` as an eighth check, and test=apb starts from Verilator's random fill;
`.ci/run` on a fresh clone of f2969bc, with an empty HOME, printed `ci: 8 passed, 0 failed`
(lines 99.58 %, branches 99.16 %, mutants 27 of 30 and 19 of 20 with the same four
survivors, about 32 minutes beside a partition run), and again on 93f06d1 (the counters'
limit check and the top's flow changes of 8fc3115 and 9aceb64 included; CI builds neither
top stage), `ci: 8 passed, 0 failed` in about 33 minutes beside the top's run T22, and again on 2219959
(the padded ECO cells of the top's flow; CI builds no ECO stage). The recipes of `top.mk` for the line tables and
`make line-port-room` now share one definition (neither runs in CI; `make line-port-room`
on T19 gave flat timing's figures again: shift hold at the line inputs +16.5 / +9.2 /
+4.6 ps, func setup +20.7 ps), and `make sram-advance` on T19 ends in its FAIL on the
advance, as recorded.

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
