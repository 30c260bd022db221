============================================
gmp_port, third run: core sized for the route
============================================

Run P3 took the partition from the committed RTL of 1d49c1c (the RTL before
the second reading of the plan) through every stage to GDS, with the flow
of 2177262 up to global route and of 05a66a6 and df4e8cf for the later
stages. It answers run P1, whose core was sized at 58% of the synthesized
area and reached 68% after the clock tree and repair.

1 Floorplan
===========

The tree, timing repair and hold buffers added 17% to the synthesized area
in P1. The core is now sized for the final area (synthesized area times
1.15 over 58%), which gave a die of 216.0 x 58.32 um against 197.4 x
56.16 um in P1. The following lines are from ``reports/outline.txt``::

    cell_area                6164.9 um2
    die_width               216.000 um
    die_height               58.320 um
    utilization               50.37 %

2 Stages to global route
========================

Synthesis gave 37,697 cells, 9,538 flops and 477 clock gates. The table
below lists the stages (slack in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Utilization
   * - 3_place
     - +11.0
     - +14.1
     - not timed
     - 52.9 %
   * - 4_1_cts
     - -90.6
     - -424.3
     - -246.1
     - 58.3 %
   * - 4_2_cts_repair
     - +10.9
     - +10.0
     - +7.1
     - 59.4 %
   * - 4_3_cts_shift (mode shift)
     - +1,537.7
     - +11.6
     - +8.0
     - 59.5 %
   * - 5_1_grt
     - +11.0
     - +26.2
     - +8.0
     - 59.6 %

Global route had no overflow. Its use by layer was M2 59.9%, M3 39.1%, M4
49.3%, M5 7.8% and M6 21.5%.

3 Detailed route
================

The lower utilization did not help the detailed router. Its first pass took
63 minutes on 8 threads (7 h 19 min of processor time) and left 14,002
violations, against 13,438 in P1 at 68%. The second pass reached 10% in 12
minutes and was stopped. The following lines are from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    328      0    159      0     32      0
    EOL                  0    394      0     93      0    145      0     23      0      1
    Metal Spacing       49    254      0    861      0    806      0    138      0     45
    Recheck             16   2419      0   1710      0    568      0    109      0     19
    Short                0    684     31    209     12    517     19     84      0     38
    eolKeepOut           0   3024      0    363      0    756      0     93      0      3

Density is therefore not the cause. The router spends about ten times the
processor time per cell of a larger public ASAP7 design, and the cause was
not found in this run. Candidates are pin access of the 9,538 SDFHx1 scan
flops, which larger public designs do not use, and the via stacks that the
layer reserves of global route bring (482,000 vias for 42,000 nets).

The stage was run again with ``DRT_END_ITER=0``, which stops the router
after its first pass and keeps the database with its violations, so that
the run reaches GDS and sign-off with every open item counted.

The stopped route left the same 14,002 violations. The layout picture of
the final database showed routing only in the middle of the core, and a
count of cell area in 12 x 4 bins (``scripts/density_map.tcl``) found the
cause. The placer had packed the
cells at its fixed target density of 0.66 into the middle of a core sized
for 50%, so the corners stayed empty and the tree and repair took one bin to
92%::

    after placement               after global route
       1  26  33  31  42  50  60  69  63  40  56  58      1  31  35  38  51  58  61  92  76  49  65  68
      13  39  50  50  62  64  66  60  61  64  63  54     14  43  57  56  69  74  76  65  67  74  65  56
      60  65  55  60  66  67  62  66  64  59  59  61     72  74  59  68  78  77  66  72  69  61  61  63
      17  34  51  50  54  65  61  64  64  54  54  51     21  42  60  57  65  72  68  74  71  56  56  52

The placement density now follows the free area (seven points over its
utilization, 0.575 here). On a copy of the same database the bins then
ranged from 38% to 60% after placement, with setup at +10.1 ps. The route
itself has not been run again.

4 Sign-off
==========

``signoff run signoff/gmp_port.toml`` ran in full on this database with the
configuration of 1d49c1c. It passed placement, size, design, structure,
parasitics, corners, grid, equiv, exceptions, constrained, clocks, sdc,
gatesim and rtl, with functional setup (+10.5 ps at SS) and hold met at
every corner. The failures are listed with their causes in the README and
in ``signoff/pending``. The following lines are from its summary::

    FAIL  slack        24 of 30 items passed
            fail hold/shift/SS: -0.2787 ns (at least 0), u_cross_fifo.read_gray[3]$_SDFF_PP0_/QN
                 to u_cross_fifo.g_read_gray_sync[3].u_sync.stage1_q$_DFF_P_/D
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _63331_/A2 0.352 ns (at most 0.32)
            fail port_buffers: 53 ports meet logic with no buffer or pad between
    FAIL  lvs          6 of 7 items passed
            fail shorts: 753 shorts
    SIGNOFF FAIL gmp_port (not signed off): 14 passed; failed: bench, coverage, mutants,
            crossings, power, ir, drc, lvs, slack, electrical, record; open: routing

The project's own measurements on the final database follow.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Target
   * - Utilization (``utilization.tcl``)
     - 59.6 %
     - 58 %
   * - Hold buffers (``hold_report.tcl``)
     - 2.14 % of cell area
     - under 8 %
   * - Hold in func at SS, TT, FF (``hold_report.tcl``)
     - +25.6, +14.7, +3.9 ps
     - 0 or more
   * - Hold in shift at SS, TT, FF (``hold_report.tcl``)
     - -278.7, -209.7, -169.4 ps
     - 0 or more
   * - SLVT share of the final netlist (``netlist_stats.py``)
     - 14.7 %
     - at most 35 %
   * - Longest scan chain (``scan_report.py``)
     - 2,385 flops
     - at most 2,000

5 Clock tree of lclk
====================

The lclk tree misses both targets at SS. The following lines are from
``scripts/clock_report.tcl`` on 4_1_cts::

    clock  corner     early ps    late ps  spread ps
    lclk   slow          348.3      444.4       96.1
    lclk   typical       248.2      319.0       70.8
    lclk   fast          192.2      252.3       60.1

The path to the latest sink shows where the time goes. The lclk pin drives
107 um of wire to the clock mux, which the tree builder places among its
sinks, and that wire on the outside BUFx2 driver costs 101 ps. The mux adds
52 ps, and three BUFx16f delay buffers (60 ps) hold the ungated registers
back to the latency of the clock-gated branches::

         1   24.5  192.7  101.2  101.2 ^ lclk (in)
         2    5.5   46.3   52.0  153.2 ^ _63331_/Y (AO21x2_ASAP7_75t_L)
         1    2.5   10.9   29.5  182.7 ^ delaybuf_18_lclk/Y (BUFx16f_ASAP7_75t_L)
         1    2.5    9.1   20.4  203.1 ^ delaybuf_19_lclk/Y (BUFx16f_ASAP7_75t_L)
         1    2.6    9.2   19.9  222.9 ^ delaybuf_20_lclk/Y (BUFx16f_ASAP7_75t_L)

Two trials on a copy of 3_place did not help and were not kept. A BUFx16f
beside the pin with the mux left where placement put it gave 439 to 574 ps,
and the same buffer with the mux in the middle of the core gave 324 to
447 ps with 124 ps of spread, because the tree builder then added delay
buffers of its own. The open item stands in ``signoff/pending``.

6 Placement check
=================

The CI placement check now holds the placed utilization between 48% and the
58% target instead of within four points of 58%. On this run's clock-tree
database (58.29%) it fails as it should::

    check_targets: FAIL utilization 58.29 % is outside 48 to 58 %

7 Run P4 on the committed RTL
=============================

Run P4 started on the RTL and flow of 674665a (second reading of the plan,
placement density from the free area, pin buffers). Synthesis gave 38,773
cells and 9,593 flops, and the die is 211.2 x 60.5 um. After the tree and
its repair, setup was +10.3 ps at SS and hold +8.0 ps at FF, at 58.5%
utilization, and the cell area per bin ranged from 32% to 72% against 1% to
92% in P3::

      52  63  63  54  67  59  62  56  60  63  64  33
      32  60  60  59  53  57  65  67  60  55  55  57
      72  59  54  65  67  61  57  63  58  52  54  55
      60  62  57  61  67  64  60  63  62  55  52  50

Global route had no overflow (M2 68.6%, M3 41.4%, M4 51.8%). Its setup
repair reached +1.9 ps within 90 iterations and then ran more than 600 more
on the remaining endpoints' TNS without a gain; with a bound of 300
iterations (f40f016) the stage took 11.5 minutes and ended at +9.9 ps setup
(SS) and +7.9 ps hold (FF), 45,246 cells and 58.7% utilization.

The first pass of the detailed router took 69 minutes on 8 threads (8.6 CPU
hours) and left 14,734 violations, against 14,002 in P3. The even placement
did not change the first pass, so P3's dense middle was not its cause. The
violations lie evenly across the core and between signal nets (in P3's
report 407 of 11,787 involved a supply net, and their x positions spread
evenly against the 5.4 um strap pitch); most are end-of-line keep-outs and
rechecks on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    309      0    183      0
    EOL                  0    386      0     62      0    117      0     13
    Metal Spacing       93    236      0    806      0    947      0    118
    Recheck             11   3017      0   1980      0    582      0     84
    Short                0    687     17    170     12    514     16     47
    eolKeepOut           0   3252      0    255      0    577      0     72

The second pass had reached 20% after 28 minutes, which put its end more
than two hours out, so the run was stopped and taken again with
``DRT_END_ITER=0``, as P3 was, to reach GDS, views and sign-off on the
current RTL. The cause of the router's slowness on this block is open.

8 Run P4 through sign-off
=========================

With ``make port DRT_END_ITER=0`` the run went on from the stopped route:
extraction, the ECO and shift-hold stages (which take such a route as it
is), the final database, a Liberty view per corner each in a session of its
own, the GDS and the picture. Extracted on that route, func setup was
+12.8 ps at SS and hold +2.3 ps at FF. The stages up to the tree ran with
the flow of 674665a; ``cts_repair.tcl`` gained a bound for the top in
037a944 that the partition does not set, and that stage's stamp was
rewritten for it without a new run.

``signoff run signoff/gmp_port.toml --record`` on this database (configuration
of 037a944) passed 17 checks: placement, size, design, structure,
parasitics, corners, grid, equiv, exceptions, constrained, clocks, sdc,
coverage, bench (18 of 18), gatesim, rtl and the lock. Mutants reached 27
of 30 and 17 of 20, power and ir passed, and those checks and the record
failed only because their rows in ``signoff/pending`` had nothing left to
hold, so the rows were removed. The summary line read::

    SIGNOFF FAIL gmp_port (not signed off): 17 passed; failed: mutants, crossings,
        power, ir, record; open: routing, drc, lvs, slack, electrical

Routing, drc and lvs (707 shorts) follow from the stopped route. Slack
failed only in mode shift (hold -279.2 ps at SS, word outputs -165.6 ps).
Electrical found 17 pins over the slew limit, which the ECO stage did not
repair on a stopped route, and three scan outputs without a buffer.
Crossings found three faults of the project: the prst_n synchronizer's
first stage fed a lockup latch, where the chain changed trees; the slot
map reached ``u_jc_check.s1_cnd_onehot`` with no qualification; and two
entries named registers that this synthesis no longer has. Commits
e09e0ac (RTL and configuration) and dd0c4c1 (chain stitching and scan
output buffers) answer them; a run of crossings alone on this database
with the new configuration passed 9 of 12, the other three waiting for a
run on the new RTL and flow. ``runs/signoff.csv`` holds this run's
figures.

The project's own measurements on the final database:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Target
   * - Utilization (``utilization.tcl``)
     - 58.72 %
     - 58 %
   * - Hold buffers (``hold_report.tcl``)
     - 2.76 % of cell area (1,972 cells)
     - under 8 %
   * - Hold in func at SS, TT, FF
     - +24.4, +11.8, +2.3 ps
     - 0 or more
   * - Hold in shift at SS, TT, FF
     - -279.2, -216.4, -177.7 ps
     - 0 or more
   * - SLVT share of the final netlist (``netlist_stats.py``)
     - 12.8 %
     - at most 35 %
   * - Flops (``netlist_stats.py``)
     - 9,593
     - at most 8,000
   * - Longest scan chain (``scan_report.py``)
     - 2,399 flops
     - at most 2,000
   * - lclk at SS (``clock_report.tcl``)
     - 320.5 to 441.6 ps, 121.1 ps spread
     - 350 ps, 80 ps
   * - cclk and pclk at SS
     - 110 to 139 ps and 121 to 146 ps
     - within 595 ps through the hierarchy

9 Run P5 to global route
========================

Run P5 took the RTL and flow of acb73f9 (the qualified JC one-hot of
e09e0ac, the chain stitching and scan output buffers of dd0c4c1) through
global route in a scratch build on 6 threads. Synthesis gave 38,694 cells
and the same 9,593 flops. The chains kept their lengths (2,399, 2,399,
2,399 and 2,396) with the lockup latch after u_prst_sync's second stage.
The stages, with slack in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Utilization
   * - 3_place
     - +6.2
     - +32.7
     - not timed
     - 51.6 %
   * - 4_2_cts_repair
     - +10.0
     - +18.8
     - +7.9
     - 58.4 %
   * - 5_1_grt
     - +10.3
     - +18.7
     - +7.8
     - 58.7 %

Global route had no overflow (33.6% of capacity, 341,593 um of wire). The
run was not detail-routed.

10 Not run or not checked
=========================

The ECO and shift hold stages take a route stopped after its first pass as
it is. The views of this run were read by the top in run T6, which stopped
at its power grid (``top_run3.rst``, section 3).
