==========
Weaknesses
==========

Weaknesses of the tests, the flow and the runs that are known and not
mended. None of them is measured unless the item says so. Each names the
run or script where it was found; the runs are in ``runs.rst``.

1 Repairs and tests
===================

- The clear of a counter's pclk copy during a reset (a read 3 source and
  5 pclk cycles after the reset is sampled returns 0) and the figure for
  events in the first 20 source cycles after a reset (24 source and 3 pclk
  cycles) are derived from the RTL, not measured; the testbench's resets
  last 24 cycles or more before its reads.
- The 22.0 ns bound of ``make counter-visibility`` rests on the count
  changing 2 source cycles after the edge that takes the beat, read from
  ``jc_check.sv`` and ``port_regs.sv``, not measured; the top-level bench
  checks the 5 pclk cycles on 8 errors of one port only.
- The power-up reads from random flop contents rest on one run (test=apb,
  Verilator's fill with seed 1); other seeds were run by hand.
- The reset-pair test checks a flush length that the interface
  specification does not state.
- A single-cycle core reset from the top's synchronizer into the
  partitions at 1 GHz is timed but not proved in simulation.
- The line side's figures of the interface specification, section 9.5
  (10 lclk cycles to take beats, 2 to ignore them), were not measured
  again after the repairs.
- The bench's longest run nears its 40 s limit on a busy machine;
  ``apb_read``'s table keeps reads that no caller collects.
- The partition's mutant survivor ``byte_pack.sv:437`` (sign-off of P13)
  is not analysed.

2 Flow
======

Partition and common scripts
----------------------------

- The partitions' timing views that sign-off and the top's timing read are
  written in mode func (the one shift view, at SS, gives the flow's tclk
  balance its latency only), so they time no path from a partition's tclk
  pin; they clock their APB pins from the top's pclk tree in shift, which
  the partitions themselves do not do.
- Every stage before ``eco_corners.tcl`` reads the SDC before its
  parasitics (``open_stage`` in ``design.tcl``), so its port budgets count
  from a reference register chosen without wire delay; sessions with SS
  and FF loaded together read hold at FF about 6 ps better than FF alone
  (cause inside the timer not found).
- The slew margins of ``grt.tcl`` (fa48d86) change the top's runs as well
  as the partition's.
- ``eco.tcl`` protects only each endpoint's worst path; the routed-change
  procedures do not count pin swaps as changed cells.
- ``hold_report.tcl`` writes out again the opening sequence of
  ``eco_open_extracted`` in ``eco_lib.tcl`` (extraction, SDC, extraction),
  since that file belongs to the top and the script also serves the
  partition. The right place for one common procedure is ``design.tcl``,
  and changing it reruns both levels.
- ``eco_route.tcl`` holds a copy of ``design.tcl``'s ``end_routed_change``
  that clears the wires of a pin's cell on DRT-1231, and takes that pin
  from the stage's own log, since the router's error carries only its
  code; it clears only the nets of that pin's cell.
- A stage script edited while its stage runs is read half old and half
  new (T14's first attempt).
- At a fixed thread count the stages repeated their figures up to global
  route, but global route of T13 differed from T12b's with the same flow
  and inputs (cause not found).

Top floorplan
-------------

- The removal of synthesis buffers at the floorplan was judged at
  placement on one netlist, and it removes every BUF cell that synthesis
  left (none is known to be needed). The floorplan's message counts the
  BUF cells before ``remove_buffers``, not those it removed (equal in the
  trial, where none was left).
- The core reset synchronizer's fixed place at mid-height is a layout
  answer to a one-cycle reset distribution over 518 um; pipelining the
  reset in the RTL would be the general one.
- The one-cycle path from ``u_slice0.cell_full`` into the 512-bit cell
  output register crosses the die, and its capture clock arrived 134 ps
  before its launch clock in T22; it may need an RTL or clock-tree change
  if the ECO stages cannot close it.
- The wider outline of T23 was judged on one placement against T22's one
  placement, and the placements of T21 to T23 on the same netlist differed
  widely (setup after placement -166.5, -23.2 and -89.0 ps), so the
  comparison may owe as much to chance as to the outline.

Top ECO stages
--------------

- ``eco_flat_hold.tcl`` (T19) reads each chain's late delay up to about
  10 ps low, since the pin's old wire loses its extraction in its session
  (flat func setup at the line inputs came out +20.7 ps where it kept
  30 ps); it takes a key's branch from the first corner's table that lists
  it, leaves the endpoints between +3 and +10 ps alone, and carries a third
  copy of ``early_arrival`` and ``late_arrival`` (their home is
  ``eco_lib.tcl``). The func session of its tables waits for the three
  shift sessions, whose keys it reads.
- ``eco_flat_hold.tcl`` puts chains ahead of instance pins only and stops
  on a key that is an output port (T27: ``cell_data[7]``, one of 23 cell
  bus outputs among 163 keys).
- ``eco_line_hold.tcl`` sizes each chain by its delay in a session at SS
  whose new nets carry no wire, and takes the delay at TT and FF as
  HB4xp67's share of it for every cell size (HB1 to HB4), which left four
  inputs short at FF in T18 (T19's stage mended them); it bounds the chain
  by its late delay against flat func setup from the table of the stage
  before, not timed flat after each change.
- ``eco_tclk.tcl`` takes each partition's tclk latency from pin to cclk
  tree as a constant from flat timing of T15 with P11
  (``TOP_TCLK_PARTITION_LATENCY``), which a new partition run needs
  measured again and which the stage does not check; it folds in an offset
  between its top-level sessions and flat timing at the top's cclk
  registers (22.7 / 13.8 / 9.0 ps at SS / TT / FF, cause not found) as
  common to every tree. Its model of an added buffer or detour pair missed
  by up to 58 ps on one pin (T16, T17). With SS, TT and FF loaded in one
  session the tclk arrivals at TT and FF came out 5 to 14 ps off their
  one-corner values (why not found), so it measures each corner in a
  session of its own. Its header still says the pclk branch takes the same
  kinds of delay as the partitions, whereas 946bf2b builds that branch of
  RVT buffers alone to 50 ps ahead; it collects the partitions twice,
  keeps a ``TCLK_MAX_PAIRS`` setting that no stage uses, and its
  ``driver_of``, ``loads_of`` and chain walk repeat what
  ``shift_balance.tcl`` and ``eco_capture.tcl`` write inline.
- ``eco_capture.tcl`` judges setup on nets whose extracted parasitics its
  own edits dropped, so it read its moved loads without wire (T15:
  -166.9 ps after extraction); ``eco_capture_setup.tcl`` takes chains back
  afterwards, moving the load nearest the endpoint on each failing path
  and removing chains whole or by a fixed cell delay, without timing each
  change. The capture chains' delay at TT and FF is a fixed share of the
  delay at SS, checked only by flat timing after the run.
- ``capture_netlist.tcl`` repeats ``final.tcl``'s renaming of instances
  that share a net's name and its list of physical cells.
- ``eco_corners.tcl`` guards hold at FF by the setup gain at SS, checked by
  its FF session after the stage, not for each change; it and
  ``eco_corners_fast.tcl`` print the reference registers from an internal
  array of the sign-off command's SDC procedures, for the log only.
- ``eco_electrical.tcl`` collects port registers with one ``get_fanin``
  over all outputs, which returns the ports themselves, so its set holds
  only the input side (``eco_skew.tcl`` asks one port at a time).
- ``eco_skew.tcl`` bounds a delay by the hold slack at data pins, not scan
  inputs, and its own session keeps the input budgets' reference register
  of the SDC read before the delays.
- The older ECO stages keep their own copies of the procedures now in
  ``eco_lib.tcl``.

3 Runs
======

- The router's count of a stage need not be the database's. In T26 the
  routes of ``5_3_eco_electrical`` held at 204 violations (V5 and V6 cut
  spacing along single long nets, M2 and M3 shorts and keep-outs east of
  the partitions) from their second pass on, and the database that the
  stage wrote holds no cut at the places marked (``net1088`` over
  ``u_slice6.u_bank_a``); in fresh sessions the next stage's route ended at
  0 and ``drt::check_drc`` marked none of those kinds (``top_run20.rst``,
  section 3). Why the router marks them in the stage's own session was not
  found. Since 493daf4 route violations no longer stop a stage, so a real
  one shows only in the stage summaries and in sign-off's ``routing`` and
  ``drc`` checks.
- ``drt::check_drc`` in a fresh session marks 215 violations (end-of-line
  keep-outs and spacing on M2 to M5) on T26's ``5_3_eco``, which its own
  route left at 0; which of the two is right was not settled.
- The shift passes after routing leave alone the nets that the functional
  stage before them lists in ``<stage>.setup_nets`` (``eco.tcl``,
  ``eco_electrical.tcl``, and ``eco_skew.tcl`` since 41dd730); the list is
  one of ``5_5_shift_pass``'s stamped inputs but not of
  ``5_4_shift_pass``'s, whose list comes with its stage's database. The
  list keeps every net within 130 ps of a setup miss (15,970 nets after
  ``5_5_eco_skew`` in T27), so hold in shift that only those nets could
  mend is left: sign-off's slack check on T27's ``5_7_eco_scan_hold``
  read shift hold at -3.2 and -5.6 ps at TT and FF on data inputs of
  ``u_cell_out``'s pool (2 and 60 endpoints), which a scan flop does not
  take in shift (``top_run21.rst``, section 3).
- ``eco_electrical.tcl`` keeps its own copy of the procedures in
  ``setup_nets.tcl``, since changing it would run its stage again.
- ``eco_scan_hold.tcl`` delays a synchronizer's first stage for hold in
  shift without timing func in its session; it relies on the crossing's
  bound of one cclk period (at most four HB4xp67 cells, about 420 ps at
  SS), not on a reading.
- ``eco_corners.tcl`` times a resized cell incrementally and any cell that
  the database adds or removes by a full retiming (4 to 9 s each), tries
  each cell once, on the worst path that holds it, and resizes clock
  buffers on those paths as well (in T27 the root buffers of the top's
  register tree), judged by setup at SS and hold at SS and, from a table
  taken before the stage, at FF, not at TT. Its buffer trial reads both
  new nets without wire, and the trial's removal leaves the cut net
  without its extraction for the rest of the session; in T27 the two
  buffers it kept at clock-gate enables read -63.1 and -68.0 ps in the
  session and -84.0 and -109.5 ps after extraction. Its slew step tries a
  driver once for each pin that it drives, so one driver changed size
  back and forth (``hold9627``, T27). Run as ``5_12_eco_corners`` it made
  cells of the capture chains faster (T27: ``capture_hold_437``, ``_438``
  and ``_435`` in ``u_slice7``'s paths), judged by hold in func only,
  while those chains stand for capture hold in shift, which only flat
  timing reads.

- From an empty build folder on the machine of 2026-12-26 the partition
  took 50 minutes and the top 1 hour 20 minutes to ``5_3_eco`` (T26). In
  T27 the ECO stages from ``5_5_eco_skew`` to ``5_17_eco_line_hold`` took
  5 to 10 minutes each, ``5_8_eco_corners`` 42 and ``5_12_eco_corners`` 30
  minutes, and the capture, line-input and flat-hold tables about 10 to 20
  each, so the chain from ``5_3_eco`` to GDS takes several
  hours and, with the top's sign-off, does not fit one working session
  from an empty folder.
- ``eco_capture.tcl`` bounded the chain on ``u_port7/wd_index[2]`` by a
  setup reading of its session that left 30.6 ps, and setup read
  -229.8 ps after its extraction (T27), the weakness listed under the ECO
  stages above; ``eco_capture_setup.tcl`` moved one load of that chain
  back and left -187.3 ps.
- T21's route was stopped by hand once and started again on the same
  inputs; T22 was stopped by hand in the second route of its second ECO
  stage.
- CI does not build the top's floorplan or ECO stages, so the flow changes
  of 9aceb64, 8fc3115, 2219959, 84b1cb7, 70f536e, 6a08378, b6aac8a and
  a16e4a2 are tried only by the top's runs from T22 on, and those of
  41dd730 to ef36a9c only by T27.
