=======================================================
gmp_ingress, eleventh record: run T16
=======================================================

Run T16 continued run T15 (``top_run10.rst``) from its database
``5_13_eco_scan_hold``, on the same views of partition run P11, RTL of
acdce6c and testbench of 74ad644. It adds two stages before ``6_final``,
both of ``eco_tclk.tcl`` (commits ffdf7b1 and 946bf2b, the flow of record):
``5_14_eco_tclk`` and, on its output, ``5_15_eco_tclk_trim``. Every stage
up to ``5_13_eco_scan_hold`` is T15's, unchanged (``make`` found their
stamps equal). Both stages change only nets that carry a clock in mode
shift alone.

1 Why
=====

Flat timing of T15 put the mean tclk arrivals of the 26 trees of shift
217.6, 163.9 and 154.0 ps apart at SS, TT and FF, and 440 of its 702 shift
hold misses at FF were capture paths from the partitions' ``wd_*`` outputs
into the slices, launched by partitions whose trees ran up to 80 ps ahead
of the top's cclk tree. A session on ``5_13`` with the top's netlist
(``eco_tclk.tcl``'s measurement, one corner a session) gave the offset of
each partition's cclk tree and of the top's pclk tree from the top's cclk
tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top pclk
     - u_port0
     - u_port1
     - u_port2
     - u_port3
     - u_port4
     - u_port5
     - u_port6
     - u_port7
   * - SS
     - -217.7
     - -35.0
     - -42.7
     - -34.3
     - -46.9
     - -80.7
     - -41.6
     - -38.7
     - -41.4
   * - TT
     - -163.4
     - -12.0
     - -25.5
     - -22.7
     - -31.9
     - -69.3
     - -43.6
     - -52.0
     - -65.2
   * - FF
     - -131.3
     - +3.2
     - -14.4
     - -16.6
     - -21.8
     - -62.3
     - -47.0
     - -59.3
     - -80.6

The shift balance at placement (``shift_balance.tcl``) had set each tclk
pin at SS alone, with chains of RVT BUFx2 (28.0 ps a buffer at SS, 14.1 at
FF). The partitions near the tclk port (u_port5 to u_port7), fed mostly by
such chains, came out level at SS and early at FF; u_port0, 510 um from the
port behind SLVT repeaters, came out level at FF and early at SS. The top's
pclk tree takes tclk through the pclk multiplexer with no balance at all.

2 The stage eco_tclk.tcl
========================

The stage measures each corner in an openroad session of its own (three
sessions side by side), since with SS, TT and FF loaded in one session the
arrivals at TT and FF came out 5 to 14 ps off their one-corner values. A
partition's delay from its tclk pin to its cclk tree is not in its views
at TT and FF, so it comes from flat timing of T15 (``TOP_TCLK_PARTITION_LATENCY``
in ``top.mk``: 588.2, 410.7 and 311.1 ps at SS, TT and FF), with the
difference between the top-level session and flat timing at the top's
cclk registers folded in (the top-level session reads the tclk network 22.7,
13.8 and 9.0 ps later than flat timing there; the cause was not found). The
eight partitions gave values within 4.5 ps of each other at each corner.

For each partition it chooses, by least weighted square error against a
goal, how many buffers of the balance chain to remove or RVT BUFx2 to add,
and how many detour pairs (SLVT BUFx12f cells that take tclk 50 um up or
down the column and back, behind one SLVT BUFx12f beside the chain's first
buffer) to add. Detour pairs change less between corners than buffers. The
goal against the top's cclk tree is -10, -5 and 0 ps at SS, TT and FF (SS
weighs half). The top's pclk branch is built again from nothing in each
run, of RVT BUFx2 alone, to 50 ps ahead of the cclk tree.

Three attempts came before the flow of record and are not records:

* The first crashed before any change (library cells looked up before the
  database was read).
* The second hung detours on shared nets: one on the net that feeds both
  multiplexers' tclk inputs and one on the feed root's net. The top's cclk
  tree came out 78 ps later at SS and every partition 8 ps later; each
  detour also made two 100 um nets where the model counted one.
* The third (detours behind a buffer of their own, pclk level with cclk)
  left the top's pclk synchronizers' first stages, which the cclk
  registers feed directly, 40.5 ps short of hold at FF in the flow's
  session, and the APB ports into u_port7's pclk pin (clocked in the views
  from the top's pclk tree) 34.5 ps short. The pclk goal of 50 ps ahead
  comes from these two figures.

3 The two runs of record
========================

``5_14_eco_tclk`` (on ``5_13``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Change
     - Predicted SS / TT / FF
     - Measured after extraction
   * - u_port0
     - none
     - -35.0 / -12.0 / +3.2
     - -38.4 / -11.2 / +7.0
   * - u_port1
     - 1 buffer added
     - -14.7 / -6.2 / -0.3
     - +14.1 / +14.9 / +17.3
   * - u_port2
     - 1 buffer added
     - -6.3 / -3.4 / -2.5
     - -15.4 / -6.4 / -1.3
   * - u_port3
     - 1 buffer added
     - -18.9 / -12.6 / -7.7
     - +8.8 / +7.8 / +9.1
   * - u_port4
     - 1 detour pair
     - -5.6 / -7.3 / -7.4
     - -8.9 / -8.5 / -6.6
   * - u_port5
     - 4 buffers removed, 2 pairs
     - -20.1 / -8.3 / -2.1
     - -18.2 / -16.4 / -14.3
   * - u_port6
     - 6 buffers removed, 3 pairs
     - -14.9 / -4.8 / +3.8
     - -18.9 / -18.6 / -14.5
   * - u_port7
     - 5 buffers removed, 3 pairs
     - +10.4 / +1.4 / -3.4
     - -47.2 / -49.1 / -48.9
   * - top pclk
     - 6 buffers
     - -49.7 / -47.4 / -46.7
     - -55.7 / -53.4 / -52.2

46 cells removed or added, 39 nets rerouted clean, 412 s. A buffer added at
a pin was legalized up to 22 um from it (the column's east side is full),
so u_port1 and u_port3 came out 18 to 28 ps later than predicted, and
u_port7's removed buffers were slower than the chains' mean.

``5_15_eco_tclk_trim`` (the same script on ``5_14``): one buffer off
u_port1; three buffers off and one pair on u_port3; two buffers off and one
pair on u_port4, u_port5 and u_port6; one pair on u_port7; the pclk branch
built again with six buffers. 37 cells removed or added, 20 nets rerouted
clean, 430 s. After extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top pclk
     - u_port0
     - u_port1
     - u_port2
     - u_port3
     - u_port4
     - u_port5
     - u_port6
     - u_port7
   * - SS
     - -56.3
     - -38.2
     - -13.4
     - -15.4
     - +22.6
     - -4.7
     - -16.4
     - -13.6
     - -30.2
   * - TT
     - -53.8
     - -11.0
     - -3.7
     - -6.4
     - +27.7
     - -0.4
     - -10.3
     - -9.4
     - -29.8
   * - FF
     - -52.5
     - +7.1
     - +4.1
     - -1.3
     - +33.7
     - +4.6
     - -5.1
     - -2.4
     - -27.7

u_port3 overshot again (+33.7 ps at FF against +3.5 predicted): the model
takes a pair as 1.1 feed stages and the stage had measured the feed and
detour nets together. The stage's own shift session read hold +2.9 ps
(flow's two corners), setup +530.6 ps. In func the two stages change no
timed clock; flat timing reads func as on T15 (section 6).

The top has 71,931 cells (T15: 71,910), 125,366.7 um2.

4 Final stage and sign-off
==========================

``6_final`` wrote the final database, views and GDS from
``5_15_eco_tclk_trim``; the layout is ``runs/gmp_ingress_t16.png``, alike to
T15's at this scale (the stages moved 83 cells in all).

``signoff run signoff/gmp_ingress.toml --record -j 10`` (signoff 1.6d) on
T16, on the partition GDS that P11's own sign-off had passed, ended::

    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack;
        not applicable: frozen, antenna, rebuilt, faults, record

* slack: 33 of 36 items passed, as on T15. Setup in func at SS +0.3 ps
  (0.000295 ns), TT and FF met; hold in shift met at every corner (+8.2,
  +5.4 and +2.8 ps at SS, TT and FF in its reports); hold in func met at
  every corner except the 512 line-port endpoints (-244.5, -195.6 and
  -168.3 ps at SS, TT and FF), the three items of the pending row that
  starts with 'tool:', tried again with the same figures (and by ``signoff run --only slack`` on T15 before the
  change).
* Every other check passed: drc (on 312 of 1,560 windows, as the command
  draws them), lvs, routing, macros, grid, ir, equiv, rtl, gatesim, bench
  (25 of 25), coverage, mutants, power (305.23 mW), clocks, sdc,
  constrained, exceptions, structure, crossings, placement, size, design,
  parasitics, electrical (13 of 13), levels, corners and goals. The figures
  are in ``runs/signoff.csv`` (wire length 766,700 um).

5 Measurements
==============

From ``make top-reports`` on T16's final database (the flow's timing, which
reads the partition's model), which ended with a miss:

.. list-table::
   :header-rows: 1

   * - Figure
     - T16
     - T15
     - Target
   * - Hold buffers (``hold_report.tcl``)
     - 8,975, 894.2 um2, 8.71 % of cell area
     - 8,975, 894.2 um2, 8.72 %
     - under 10 %
   * - Hold slack in func at SS, TT, FF
     - +13.5, +10.2, +2.9 ps
     - +12.5, +10.2, +3.0 ps
     - 0 or more
   * - Hold slack in shift at SS, TT, FF
     - -12.9, +1.4, -2.9 ps (FAIL)
     - +6.6, +10.2, +3.0 ps
     - 0 or more
   * - SLVT share (``netlist_stats.py``)
     - 10,456 of 59,353 cells, 17.6 %
     - 10,419 of 59,332, 17.6 %
     - at most 35 %
   * - Utilization east of the partitions (``utilization.tcl``)
     - 60.18 %
     - 60.16 %
     - 52 %
   * - Scan chains 32 to 37 (``scan_report.py``)
     - 1,946 to 1,950 flops, 11,696 in all
     - the same
     - at most 2,000

``hold_report.tcl`` reads the SDC before the parasitics and loads SS, TT and
FF in one session (``open_stage``; both are listed weaknesses), so its port
budgets in shift count from a reference register chosen without wire
delay. A session of one corner with the extraction read before the SDC, as
sign-off reads it, found shift hold +8.2 ps at SS on the same database
(``u_slice5.g_word[6].word_q[32]``'s scan input), and the stage's own
session +2.9 ps at FF. The miss stands in the report as measured; the
paths behind it were not listed in this session.

The scan shift simulation on the final netlists of T16 and P11 passed: all
38 chains returned the pattern after exactly their length, the longest
2,399 flops in 2,462 shift cycles. Chain 37 passes from the top's cclk
tree (1,634 flops) to its pclk tree (312) through its lockup latch; the
pclk tree now runs 50 ps ahead of the cclk tree in shift.

6 Flat timing
=============

``make flat-timing`` on T16 and P11 (5,565 drivers unannotated, all of
them the tree's dummy loads) ended FAIL::

    mode   corner   check        wns ps         tns ps  endpoints
    func   slow     setup           0.3            0.0          0
    func   slow     hold           12.5            0.0          0
    shift  slow     setup         558.3            0.0          0
    shift  slow     hold          -39.1         -460.9         57
    func   typical  hold            7.2            0.0          0
    shift  typical  hold          -52.0        -2056.2        128
    func   fast     hold            2.8            0.0          0
    shift  fast     hold          -61.0        -5770.7        381

Mode func still meets setup and hold flat at every corner, the line ports
among them (hold +82.1, +47.6 and +26.7 ps, setup +150.0 ps at SS, as on
T15). In mode shift the failing endpoints fell from 55, 189 and 702 to 57,
128 and 381, and the total from -11,437.5 to -5,770.7 ps at FF; the worst
got better at SS and FF (-44.8 to -39.1, -70.2 to -61.0 ps) and worse at TT
(-48.4 to -52.0 ps). Nearly all that is left are the line ports against the
flat mean arrival (26, 118 and 376 endpoints; worst ``line3_slot[1]`` into
u_port3, whose trees now run latest), one scan input at SS (-18.9 ps; the
cell and scan ports meet at TT and FF), and 30, 10 and 5 endpoints inside
(by subtraction). A capture table at FF on the final netlists
(``capture_hold_table.tcl``, margin 0) found the 5 at FF to be capture
paths from partition outputs into the slices, behind 3 output pins: four
address bits of ``u_slice7.bank_address_q`` behind ``u_port7``'s
``wd_index[1]`` and ``wd_index[2]`` (worst -20.6 ps, T15: -70.2 ps) and
``u_slice1.bank_address_q[0][6]`` behind ``u_port1``'s ``wd_cell[4]``
(-0.5 ps). T15 had 440 such endpoints at FF.

The mean tclk arrival of the 26 trees in shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest tree
     - Latest tree
     - Spread of the 26 means
   * - SS
     - top pclk 999.0
     - u_port3 lclk 1,084.5
     - 85.5 (PASS against 100; T15 217.6)
   * - TT
     - top pclk 713.0
     - u_port3 lclk 808.4
     - 95.4 (PASS; T15 163.9)
   * - FF
     - top pclk 551.9
     - u_port3 lclk 658.3
     - 106.4 (FAIL; T15 154.0)

Without u_port3's overshoot the spread at FF would be about 80 ps; a third
run of the stage was not made in this session.

7 Not run or not checked
========================

The partitions' tclk latency that the stage uses is a constant from flat
timing of T15 with P11; a new partition run needs it measured again, and
the stage does not check it. The stage's model of an added buffer or
detour pair missed by up to 58 ps on a pin (buffers legalized away from
the pin, removed buffers slower than the mean, pairs measured together with
feed stages), so it needs a second run on its own output and still left
u_port3 30 ps off. The offset between the top-level session and flat timing
at the top's cclk registers (22.7, 13.8 and 9.0 ps) is taken as common to
every tree; its cause was not found. Sign-off still does not time the
capture paths from a partition's tclk in shift, and the partitions' views
still clock their APB pins from the top's pclk tree in shift, which the
partition itself does not do; flat timing stands in.
