=======================================================
gmp_ingress, ninth record: run T14
=======================================================

Run T14 continued run T13 (``top_run8.rst``) from its database
``5_7_eco_scan_hold``, on the same views of partition run P11, RTL of
acdce6c and testbench of 74ad644. It adds one ECO stage
(``eco_corners.tcl``, commit d0ceeac), runs the scan-input stage again
after it, and rewrites the final database, GDS and views. Every stage up to
``5_7_eco_scan_hold`` is T13's, unchanged (``make`` found their stamps
equal).

1 Why sign-off read 15 to 28 ps worse than the flow
====================================================

T13's sign-off missed setup at SS by 15.4 ps on ``cell_ready``'s paths,
where the flow read +12.2 ps, and hold at FF by 5.3 ps on 49 partition
outputs into the slices, where the flow read +0.99 ps. Both differences
were traced on T13's ``5_7_eco_scan_hold`` database with its extraction:

* Setup. Sign-off counts the port budgets from the register nearest the
  mean clock arrival (``at_mean_arrival``), chosen when the SDC is read.
  The flow's ``open_stage`` (``design.tcl``) reads the SDC before the
  extraction, so the flow chose its register from arrivals without wire
  delay: ``u_slice5.g_queue[32].entry_q[0]``, clocked at 896.6 ps (late,
  SS) in the extracted timing. Sign-off, which has the parasitics when it
  reads the SDC, chose ``u_slice7.g_queue[27].entry_q[4]``, clocked at
  924.3 ps in both. A session that loads SS alone and reads the extraction
  before the SDC chose sign-off's register and read -15.44 ps on
  ``u_cell_out.pool_count_q[1]``, as sign-off did.
* Hold. A session with FF alone and the partitions' ``_min`` views read
  -5.31 ps on ``u_slice5.bank_write_data_q[41]`` and 49 endpoints under
  zero, as sign-off did; the flow's sessions, which load SS beside FF,
  read about 6 ps better on those paths (capture clock 13 ps earlier,
  arrival 7 ps earlier). The cause inside the timer was not read.

Every earlier stage of the top and of the partition still reads the SDC
before its parasitics (listed as a weakness in the README). The partition
signs off with +18.2 ps of setup, so its choice of register has not cost it
a miss.

2 The stage eco_corners
=======================

``eco_corners.tcl`` times SS alone, with the extraction read before the SDC
and again after it; ``eco_corners_fast.tcl`` times FF alone the same way,
in a session of its own, before the changes (writing a table of hold
slacks at FF) and after them. The stage:

1. gives each data input under +4 ps of hold at FF an HB1xp67 of its own
   (BUFx2 where setup at SS has no room; none needed it);
2. on the worst path into each endpoint under +3 ps of setup at SS, makes
   delay cells smaller and tries each other cell in the other sizes and
   thresholds of its function, keeping a change that raises the endpoint's
   slack, leaves the worst setup where it was, and keeps hold at the cell's
   output above +4 ps at SS and, by the FF table less the setup gain, at
   FF; a clock gate whose enable still misses is tried in LVT and SLVT; a
   net with one load may get a buffer beside its driver;
3. tries the driver of each pin over the slew limit in the other sizes of
   its function, smallest first.

Its first attempt stopped at its end on a garbled command: the script had
been edited while the stage ran, and openroad reads a script as it goes.
The stage of record ran from the unchanged file.

On T13's database the stage read, at SS alone, setup -15.44 ps on five
endpoints under its target and one pin over the slew limit, and at FF
alone hold -5.31 ps with 49 endpoints under zero (sign-off of T13: -15.4,
-5.3 and 49). It then:

* added 93 HB1xp67, one ahead of each data input under +4 ps at FF, the
  bank, stamp and queue write registers of the slices fed from the
  partitions' ``wd_*`` outputs; setup at those inputs fell by 21 to 32 ps
  and stayed above +30 ps at SS. Four scan inputs under +4 ps in func
  (+2.89 to +3.77 ps; sign-off times scan inputs in shift only) were left;
* made ``hold11629`` (ahead of ``u_cell_out.pool_count_q[1]``) an HB2xp67
  in place of an HB4xp67: -15.44 to +30.05 ps, with 66.3 ps of hold at FF
  before it;
* for the enable of ``u_cell_out.g_pool[1]``'s clock gate, made
  ``hold9953`` a BUFx6f (-8.11 to -6.81 ps) and the gate an ICGx2 in LVT
  (to +14.30 ps; in SLVT it would have put five more endpoints under zero);
* sized four buffers and an OR4 on the path into
  ``u_cell_out.g_pool[0].entry_q[499]`` (-6.81 to +4.62 ps) and an AND2
  into ``u_slice1.g_queue[58]``'s gate enable (+0.73 to +7.25 ps);
* made the register driving the slew pin, ``u_cell_out.cell_data[432]``,
  an SDFHx1 in LVT; its 100 um net to ``_62547_/A`` is unchanged.

201 nets were rerouted clean. After extraction the stage read setup
+3.7 ps and hold +12.3 ps at SS, and the FF session hold +2.89 ps (a scan
input in func) with no endpoint under zero; the stage took 1,846 s.
``5_9_eco_scan_hold`` found no scan input under zero in shift (hold +7.3
and +3.0 ps at SS and FF, setup +539.1 ps).

3 Final stage and sign-off
==========================

``6_final`` wrote the final database, views and GDS from
``5_9_eco_scan_hold``; the layout is ``runs/gmp_ingress_t14.png``, alike to
T13's at this scale.

``signoff run signoff/gmp_ingress.toml --record -j 10`` (signoff 1.6d) on
T14, on the partition GDS that P11's own sign-off had passed, ended::

    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack;
        not applicable: frozen, antenna, rebuilt, faults, record

* slack: 33 of 36 items passed. Setup in func at SS +3.7 ps (the flow's
  own reading after extraction was +3.7 ps), TT and FF met; hold in shift
  met at every corner; hold in func met at every corner except the 512
  line-port endpoints (-244.5, -195.6 and -168.3 ps at SS, TT and FF), the
  three items of the pending row that starts with 'tool:', tried again with
  the same figures. No other endpoint misses: the 49 partition outputs
  into the slices pass at FF.
* electrical passed (13 of 13): the slew pin of T13 is mended.
* levels passed on its own check, with no pending row of its own.
* Every other check passed: drc (on 312 of 1,560 windows, as the command draws them), lvs, routing,
  macros, grid, ir, equiv, rtl, gatesim, bench (25 of 25), coverage,
  mutants, power (304.95 mW), clocks (port skew included), sdc,
  constrained, exceptions, structure, crossings, placement, size, design,
  parasitics, corners and goals. The figures are in ``runs/signoff.csv``
  (setup slack 3.671 ps, wire length 750,361 um).

The three pending rows for T13's setup, hold at FF and slew were removed
before this sign-off, since the flow's own timing, now alike to sign-off's,
read them met.

4 Measurements
==============

From ``make top-reports scan-shift`` on T14's final database (the flow's
timing, which reads the partition's model):

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - Target
   * - Hold buffers (``hold_report.tcl``, which now counts the ECO stages'
       ``scan_hold_`` and ``eco_hold_ff_`` cells too)
     - 7,518, 762.4 um2, 7.53 % of cell area (7,423 and 7.47 % counted as
       for T13)
     - under 10 %
   * - Hold slack in func at SS, TT, FF
     - +12.3, +10.4, +3.0 ps
     - 0 or more
   * - Hold slack in shift at SS, TT, FF
     - +7.3, +10.4, +3.0 ps
     - 0 or more
   * - SLVT share (``netlist_stats.py``)
     - 10,418 of 57,875 cells, 18.0 %
     - at most 35 %
   * - Utilization east of the partitions (``utilization.tcl``)
     - 59.80 %
     - 52 %
   * - Scan chains 32 to 37 (``scan_report.py``)
     - 1,946 to 1,950 flops, 11,696 in all
     - at most 2,000

The scan shift simulation on the final netlists of T14 and P11 passed: all
38 chains returned the pattern after exactly their length, the longest
2,399 flops in 2,462 shift cycles.

5 Flat timing
=============

``make flat-timing`` (``scripts/flat_timing.tcl``, both levels' final
netlists and parasitics in sta, one session a corner and mode; 5,565
drivers unannotated, all of them the tree's dummy loads) on T14 and P11
ended FAIL::

    mode   corner   check        wns ps         tns ps  endpoints
    func   slow     setup           3.7            0.0          0
    func   slow     hold           12.3            0.0          0
    shift  slow     setup         592.1            0.0          0
    shift  slow     hold          -52.8        -4574.9        370
    func   typical  hold            8.5            0.0          0
    shift  typical  hold          -72.2       -21262.7       1128
    func   fast     hold            2.9            0.0          0
    shift  fast     hold          -91.4       -55294.7       1956

Mode func now meets setup and hold flat at every corner (T11c: setup
-14.5 ps at SS, hold -7.3 ps at FF), the line ports among them (hold
+82.1, +47.6 and +26.7 ps, setup +150.0 ps at SS), and the cell-bus and
APB ports. Mode shift misses hold flat, as in T11c (-41.1, -62.2 and
-85.7 ps there); the worst paths run from ``u_port7``'s FIFO word
registers (``u_cross_fifo.wd_entry``) into data inputs of ``u_slice7``'s
queue registers, whose ``tclk`` arrives about 63 ps after ``u_port7``'s at
FF (tree means: ``tclk`` at the cclk registers 602.1 ps, at lclk7's
539.1 ps). Against the flat mean arrival the shift ports miss too: line
-11.2, -36.8 and -61.3 ps, cell -6.0 and -11.2 ps at TT and FF, scan
-45.9, -16.0 and -4.1 ps at SS, TT and FF (one or two endpoints). Sign-off
passes shift hold at every corner on the partitions' views. The flat
shift paths into data inputs were not judged for whether shift can
sample them (``scan_en`` selects the scan input in shift).

.. list-table::
   :header-rows: 1

   * - Tree at SS
     - Early, late (ps)
     - Spread (ps)
     - Limit
   * - cclk
     - 730.3, 990.5
     - 260.2
     - 595 ps, 100 ps
   * - cclk SRAM pins (reported apart)
     - 669.4, 824.9
     - 155.5
     - lead over their launch registers
   * - pclk
     - 559.4, 736.9
     - 177.5
     - 595 ps, 100 ps
   * - lclk0 to lclk7
     - 333.4 to 334.1, 446.4 to 447.1
     - 112.9 to 113.0
     - 350 ps, 80 ps
   * - tclk, mean of the ten trees
     - 975.7, 1,042.3
     - 66.6 (64.4 at TT, 91.2 at FF)
     - 100 ps

At FF the SRAM pins see ``cclk`` between 401.6 and 496.6 ps.

6 Not run or not checked
========================

The reason why the flow's two-corner sessions read hold at FF about 6 ps
better than an FF session alone was not found inside the timer; the stage
avoids it rather than explaining it. Every stage before ``5_8_eco_corners``
still reads the SDC before its parasitics. The stage's guard on hold at FF
subtracts the setup gain at SS from the table's hold slack, which bounds
the loss at FF from above only if a change speeds a cell up less at FF
than at SS, as the kit's tables have it; it was checked by the FF session
after the stage (no endpoint under zero), not for each change. The clock
gate made LVT clocks ``u_cell_out.g_pool[1]``'s registers a few ps
earlier; the figure was not read apart.

CI (``.ci/run``) passed on a fresh clone of 34fe927 with an empty HOME
(``ci: 6 passed, 0 failed``, 17 minutes).
