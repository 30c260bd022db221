=======================================================
gmp_ingress, twelfth record: run T17
=======================================================

Run T17 continued run T16 (``top_run11.rst``) from its database
``5_15_eco_tclk_trim``, on the same views of partition run P11, RTL of
acdce6c and testbench of 74ad644. It adds one stage before ``6_final``,
``5_16_eco_tclk_trim2``: ``eco_tclk.tcl`` a third time, on T16's output,
unchanged (flow of dd1f208, the flow of record). Every stage up to
``5_15_eco_tclk_trim`` is T16's (``make`` found their stamps equal). The
stage changes only nets that carry a clock in mode shift alone.

The same commit changes ``scripts/hold_report.tcl`` so that it reads the
extraction before the SDC (section 5).

1 Why
=====

After T16, flat timing spread the mean tclk arrivals of the 26 trees of
shift over 85.5, 95.4 and 106.4 ps at SS, TT and FF, 6.4 ps over the
specification's 100 ps at FF, with u_port3's trees the latest at every
corner and u_port7's the earliest of the partitions. A dry run of the stage
(``ECO_DRY_RUN=1``) on ``5_15_eco_tclk_trim`` chose one buffer off
u_port3's chain and one onto u_port7's, and left every other pin as it
was:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before (SS / TT / FF)
     - Change
     - Predicted
     - Measured after extraction
   * - u_port3
     - +22.6 / +27.7 / +33.7
     - 1 buffer removed
     - -5.5 / +8.4 / +19.5
     - +3.0 / +14.0 / +23.8
   * - u_port7
     - -30.2 / -29.8 / -27.7
     - 1 buffer added
     - -2.2 / -10.4 / -13.6
     - +29.7 / +10.2 / +0.4
   * - top pclk
     - -56.3 / -53.8 / -52.5
     - branch built again (6 buffers)
     - -62.5 / -55.3 / -51.4
     - -55.0 / -53.0 / -52.0

The figures are each tree's offset in ps from the top's cclk tree, measured
by the stage in one session per corner; the other partitions measured as
before (u_port0 -38.2 / -11.0 / +7.1 to u_port6 -13.6 / -9.4 / -2.4).
14 cells removed or added, 2 nets rerouted clean, 418 s. The stage's own
shift session read hold +2.9 ps (the flow's two corners), setup +530.6 ps.

u_port7's added buffer gave 59.9, 40.0 and 28.1 ps against 28.1, 19.4 and
14.2 ps predicted: the model of an added buffer missed again by a factor of
about two on that pin, as it did on u_port1 and u_port3 in T16 (buffers
legalized away from the pin; not examined further in this run). u_port7's
trees are now the latest of the partitions at SS.

The top has 71,931 cells, 125,366.7 um2, as T16.

2 Final stage and sign-off
==========================

``6_final`` wrote the final database, views and GDS from
``5_16_eco_tclk_trim2``; the layout is ``runs/gmp_ingress_t17.png``, alike
to T16's at this scale.

``signoff run signoff/gmp_ingress.toml --record -j 10`` (signoff 1.6d) on
T17, on the partition GDS that P11's own sign-off had passed, ended::

    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack;
        not applicable: frozen, antenna, rebuilt, faults, record

* slack: 33 of 36 items passed, as on T16. Setup in func at SS +0.3 ps
  (0.000295 ns), TT and FF met; hold in shift met at every corner (+6.7,
  +5.4 and +2.8 ps at SS, TT and FF in its reports, worst
  ``scan_in[36]`` into ``u_slice5.g_word[6].word_q[32]`` at SS; T16: +8.2,
  +5.4, +2.8); hold in func met at every corner except the 512 line-port
  endpoints (-244.5, -195.6 and -168.3 ps), the three items of the pending
  row that starts with 'tool:'. ``signoff run --only slack`` on T16 at the
  start of this session, before the change, read the same.
* Every other check passed: drc (on 312 of 1,560 windows, as the command
  draws them), lvs, routing, macros, grid, ir, equiv, rtl, gatesim, bench
  (25 of 25), coverage, mutants (the same four survivors), power
  (305.23 mW), clocks, sdc, constrained, exceptions, structure, crossings,
  placement, size, design, parasitics, electrical (13 of 13), levels,
  corners and goals. The figures are in ``runs/signoff.csv`` (wire length
  766,733 um; T16 766,701).

3 Flat timing
=============

``make flat-timing`` on T17 and P11 (5,565 drivers unannotated, all of
them the tree's dummy loads) ended FAIL::

    mode   corner   check        wns ps         tns ps  endpoints
    func   slow     setup           0.3            0.0          0
    func   slow     hold           12.5            0.0          0
    shift  slow     setup         555.9            0.0          0
    shift  slow     hold          -42.4         -539.8         63
    func   typical  hold            7.2            0.0          0
    shift  typical  hold          -34.6        -1291.1        143
    func   fast     hold            2.8            0.0          0
    shift  fast     hold          -48.2        -4601.6        389

Mode func is as on T16 at every corner (line ports: hold +82.1, +47.6 and
+26.7 ps, setup +150.0 ps at SS). In mode shift the worst got better at TT
and FF (-52.0 to -34.6 and -61.0 to -48.2 ps) and worse at SS (-39.1 to
-42.4 ps), and the total fell from -5,770.7 to -4,601.6 ps at FF; the
failing endpoints rose a little (57, 128, 381 to 63, 143, 389). By port
group: line ports 32, 136 and 388 endpoints (worst ``line7_slot[1]`` into
u_port7 at SS, -42.4 ps, where u_port7's trees now run latest), scan
inputs 2 at SS (-12.7 ps; T16 -18.9 ps), cell and APB ports met; by
subtraction 29, 7 and 1 endpoints lie inside. A capture table at SS on the
final netlists (``capture_hold_table.tcl``, margin 0) found the 29 at SS to
be capture paths from partition outputs into the slices: 27 behind
u_port0's ``wd_cell``, ``wd_index``, ``wd_stamp`` and ``wd_seq`` pins into
``u_slice0`` (worst -10.7 ps, ``g_queue[14].entry_q[2]``) and 2 behind
u_port1's ``wd_cell[3]`` and ``wd_cell[4]`` into ``u_slice1`` (-6.8 ps).
u_port0's trees run 38.2 ps ahead of the top's cclk tree at SS and 7.1 ps
behind it at FF (its feed, 510 um from the tclk port, runs through SLVT
repeaters), so its launch is early at SS alone; the stage's fit over three
corners left it so. The 7 at TT and the one at FF were not listed.

The mean tclk arrival of the 26 trees in shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest tree
     - Latest tree
     - Spread of the 26 means
   * - SS
     - top pclk 1,000.3
     - u_port7 pclk 1,092.6
     - 92.3 (PASS against 100; T16 85.5)
   * - TT
     - top pclk 713.8
     - u_port3 lclk 794.7
     - 80.9 (PASS; T16 95.4)
   * - FF
     - top pclk 552.4
     - u_port3 lclk 648.4
     - 96.0 (PASS; T16 106.4)

The top's pclk tree stays the earliest by design (50 ps ahead of the cclk
tree, for its synchronizers' first stages and the partitions' APB pins).
Inside u_port3 the lclk tree runs 20.7 ps behind its own cclk tree at FF
(648.4 against 627.7 ps), the widest such gap of the eight; the top's feed
cannot move one tree of a partition apart from the others.

The other clock figures of flat timing are T16's: cclk 730.8 to 990.1 ps at
SS (259.3 ps spread), pclk 566.7 to 746.4 ps (179.7 ps), lclk 333.4 to
447.1 ps (113.0 ps), SRAM clock pins 670.4 to 824.3 ps at SS.

4 Measurements
==============

From ``make top-reports`` on T17's final database (the flow's timing, which
reads the partition's model), which passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - T17
     - T16
     - Target
   * - Hold buffers (``hold_report.tcl``)
     - 8,975, 894.2 um2, 8.71 % of cell area
     - the same
     - under 10 %
   * - Hold slack in func at SS, TT, FF
     - +13.5, +10.2, +2.9 ps
     - +13.5, +10.2, +2.9 ps
     - 0 or more
   * - Hold slack in shift at SS, TT, FF
     - +8.2, +10.2, +2.9 ps
     - -12.9, +1.4, -2.9 ps (SDC read before the extraction)
     - 0 or more
   * - SLVT share (``netlist_stats.py``)
     - 10,456 of 59,353 cells, 17.6 %
     - the same
     - at most 35 %
   * - Utilization east of the partitions (``utilization.tcl``)
     - 60.18 %
     - 60.18 %
     - 52 %
   * - Scan chains 32 to 37 (``scan_report.py``)
     - 1,946 to 1,950 flops, 11,696 in all
     - the same
     - at most 2,000

5 hold_report.tcl
=================

The SDC's port budgets count from the registers' mean clock arrival at the
time the SDC is read (``at_mean_arrival``). ``hold_report.tcl`` had opened
the database with ``open_stage``, which reads the SDC before the
extraction, so its budgets in shift counted from a mean taken on an
estimated tree, and on T16 it read shift hold -12.9 ps at SS. A session
with SS alone, opened the same way on T16's database, read the same
-12.9 ps, so the number of corners was not the cause. The script now reads
the extraction, then the SDC, then the extraction again, as
``eco_open_extracted`` does for the ECO stages, and fails when the stage
has no extraction. Its shift figures still differ from sign-off's at SS and
TT (+8.2 and +10.2 ps against +6.7 and +5.4 ps); with three corners in one
session the flow's TT figures have differed before (a listed weakness).

The scan shift simulation (``make scan-shift``) on the final netlists of
T17 and P11 passed: all 38 chains returned the pattern after exactly their
length, the longest 2,399 flops in 2,462 shift cycles.

6 Room on the line inputs
=========================

``make line-port-room`` (``scripts/line_port_room.tcl`` in four flat
sessions on T17 and P11: shift at SS, TT and FF and func at SS; then
``scripts/line_port_room.py``) lists each line input's worst hold and
setup slack over the paths from it and joins them::

    line inputs                 512
    shift hold slow               32 miss, worst   -42.4 ps
    shift hold typical           136 miss, worst   -34.6 ps
    shift hold fast              388 miss, worst   -48.2 ps
    func setup slow              worst   150.0 ps
    missing at some corner      389
    delay needed at SS             21.1 to   129.3 ps (hold target 10.0 ps)
    func setup at SS after it      88.7 to   204.2 ps
    under 30 ps of setup after   0

The delay needed at SS brings each input to +10 ps at every corner, with a
delay cell's delay at TT and FF taken as 0.64 and 0.45 of its delay at SS
(the shares of the kit's HB4xp67 that ``eco_capture.tcl`` uses). Every one
of the 389 inputs would keep 88.7 ps or more of setup at SS in func (worst
``line3_data[2]``: need 76.9 ps, setup 165.6 ps), so delay cells at the top
between the line inputs and the partitions' pins would close the line
ports in shift without costing func setup: about one HB4xp67 on 316 inputs
(need at most 70 ps at SS) and two on 73. The misses lie on every port
(u_port3 64, u_port0 58, u_port4 58, u_port1 54, u_port7 50, u_port6 44,
u_port2 39, u_port5 22). The stage that would do it needs its tables from
flat timing of the stage before it, as ``eco_capture.tcl`` has; it was not
built in this run. Both scripts were seen to fail on bad input: the Tcl
without ``FLAT_CORNER`` (exit 1), the Python on a missing table and on an
unparsed line (exit 1).

7 Not run or not checked
========================

A capture table was made at SS alone, not at TT or FF. The stage's
model of an added buffer missed by a factor of about two on u_port7; why
its new buffer is slower than the chain's mean was not examined. The
partitions' tclk latency is still the constant from flat timing of T15
with P11, and the offset between the top-level session and flat timing is
still taken as common to every tree. The line ports cannot meet shift hold
flat at FF by the top's tclk feeds alone (``top_run11.rst``, section 6);
the delay stage on the line inputs that section 6 finds room for is not
built, so its figures are estimates from the corner shares, not a run.
