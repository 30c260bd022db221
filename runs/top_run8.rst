=======================================================
gmp_ingress, eighth record: run T13
=======================================================

Run T13 took the top from its floorplan with ``make top THREADS=8`` on the
views of partition run P11, after the build folder had been lost. The RTL
is that of acdce6c and the testbench that of 74ad644. The flow is that of
0b264a8 up to ``5_4_eco_shift``; the later stages changed during the run
(6eef6bf, then fefa0a8 and 5303c1d for the stages of record), as section 3
describes.

1 Changes
=========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 0b264a8
     - The partition's earliest arrivals, from which ``scripts/min_view.py``
       writes the ``_min`` views, are read in a session of their own
       (``views.tcl`` with ``VIEW_MIN=1``); they had been stale in the
       session that had already run ``report_checks`` and
       ``write_timing_model`` (``port_run5.rst``, section 7). The ``_min``
       views now lie 13.9 to 20.5 ps before the model at FF
   * - 6eef6bf
     - The setup sizing rounds (``eco_setup.tcl``) are replaced by a
       useful-skew ECO (``eco_skew.tcl``), a shift hold pass after it, and
       a hold ECO that reads the partitions' ``_min`` views at FF
       (``eco_hold.tcl``)
   * - fefa0a8
     - ``eco_skew.tcl`` delays clock gates whose enable misses setup too,
       bounded by the registers behind them, and lists any other endpoint
       as not handled
   * - 5303c1d
     - ``eco_scan_hold.tcl``: each scan input that still misses hold in
       shift gets a delay cell of its own

2 Stages to the shift ECO
=========================

Slack in ps, from each stage's own timing (the flow reads the partition's
model, whose clock-to-output arcs hold the latest arrival):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Time
   * - 3_place
     - -14.5
     - +32.3
     - not timed
     - 231 s
   * - 4_2_cts_repair
     - -30.9
     - +18.3
     - -9.1
     - 560 s
   * - 4_3_cts_shift (shift)
     - +1,439.0
     - +11.0
     - +8.0
     - 135 s
   * - 5_1_grt
     - -13.8
     - +18.3
     - +7.4
     - 376 s
   * - 5_3_eco (extracted)
     - +0.1
     - +11.2
     - +8.0
     - 713 s
   * - 5_3_eco_electrical
     - +10.5
     - +18.4
     - +8.0
     - 2,359 s
   * - 5_4_shift_pass (shift)
     - +543.6
     - +4.5
     - +3.2
     - 517 s
   * - 5_4_eco_shift (shift ports)
     - +543.6
     - +4.5
     - +3.2
     - 482 s

Every stage up to the tree's shift pass gave T10's, T11c's and T12b's
figures. Global route did not: with the same flow, inputs and thread count
it read -13.8 ps of setup at SS and 871,260 um of wire, where T12b read
-7.3 ps and 869,887 um. The cause was not found; the partition's views
are the one input that was written anew (P11), and its model comes from the
same session and script as P10's, but the files were not compared, since
P10's were lost. Global route had no overflow; detailed route left 14,557,
1,521, 697, 7, 2, 2 and 0 violations in 932 s. ``eco_electrical`` inserted
206 slew buffers on 110 nets, made 31 of 86 hold buffers near a setup miss
smaller, sized 68 cells and swapped pins on 84, inserted 45 hold buffers,
buffered 87 scan inputs apart, and rerouted 938 nets clean.

With its extraction, the database of ``5_4_eco_shift`` read -48.2 ps of
setup at SS (T12b: -16.2). The worst path ran from ``u_slice5.cell_full``
into ``u_cell_out.cell_data[497]``: launch clock at 935.9 ps, capture clock
at 779.3 ps with 28.9 ps of reconvergence pessimism given back, and about
860 ps of logic. Most of the 156 ps between the clocks is the 5% derate,
late at launch and early at capture, on the roughly 900 ps of top tree that
the two registers do not share. The misses were 173 endpoints, on
``u_cell_out``'s output register and pool, ``u_slice1``'s bank pipeline and
the enables of ``u_slice1``'s queue clock gates (fed from ``u_port1``'s
``wd_cell``). Hold in func read +3.2 ps with the model and -6.2 ps with the
``_min`` views at FF.

3 The ECOs after the shift ECO
==============================

``5_5_eco_setup`` (flow of 0b264a8) sized 30 cells and swapped pins on 85,
which took its own timing from -48.2 to -14.0 ps. Its incremental route
stopped on DRT-1231 (a pin of ``u_slice3.stamp_write_data_q[5]`` without an
access point), so every signal net was routed again; that route held at 7
violations for over 30 passes, the second route of the nets that its report
named left 7, and the stage stopped. The pin swaps are a likely cause: the
stage's count of changed cells misses them, so their nets keep wires to the
old pins. The sizing rounds were removed from the flow.

The useful-skew ECO (6eef6bf) then ran from ``5_4_eco_shift``. For each
register whose data pin missed setup at SS by the target of +8 ps, it put a
chain of BUFx2 between the leaf net and the clock pin, as long as the
register's hold slack at SS and FF (with the ``_min`` views at FF) and its
outputs' setup slack allowed, and no port register past the latest port
register's arrival. It delayed 76 registers and rerouted 120 nets clean;
one BUFx2 added about 20 ps at SS and 6 ps at FF. After extraction, setup
read -22.6 ps: the enables of ``u_slice1``'s queue clock gates, which the
stage had skipped without a word, since it read only data pins. The shift
pass after it inserted 8 hold buffers (shift hold +6.2 and +3.0 ps at SS
and FF). The run was stopped in its hold ECO.

With the clock gates in the stage (fefa0a8), the stage of record delayed
the same 76 registers and 44 queue gates (six registers behind each; two
gates whose trees reach other than internal registers were listed as not
handled), 120 chains in all, and rerouted 193 nets clean. Its own
reading after extraction, -24.4 ps on ``u_cell_out.pool_count_q[1]`` from
``cell_ready``, came from the session's input budgets, which count from the
clock pin of a reference register chosen when the SDC was read, and which
the stage had delayed. A fresh session on the same database and extraction
read setup -7.1 ps at SS on one endpoint, ``u_cell_out.g_pool[0].entry_q[499]``
(left undelayed, with 13.7 ps of hold at FF), and func hold -16.7 ps at FF
and -11.6 ps at SS on scan inputs behind the delayed gates, which the flow's
func mode times since it leaves ``scan_en`` free.

The shift pass after it (``5_5_shift_pass``) found 51 endpoints below
zero and ended with RSZ-0064 on ``u_slice1.g_queue[13].entry_q[5]``'s scan
input (-15.2 ps at SS and -16.9 ps at FF in its own timing), rerouting 98
nets. The hold ECO (``5_6_eco_hold``, with the ``_min`` views at FF) read
setup -7.1 and hold -16.6 ps after extraction, found 51 endpoints, inserted
one hold buffer and ended with RSZ-0064 on the same scan input; after its
new extraction it read setup -6.8 ps and hold -16.6 ps in func. A last
stage (``eco_scan_hold.tcl``, commit 5303c1d) gives each scan input that
still misses hold in shift a delay cell of its own: two (``g_queue[13]``
and ``g_queue[23]``, -16.6 and -3.4 ps at FF) got an HB4xp67, and shift
hold read +3.0 ps at FF and +7.3 ps at SS after its extraction, setup in
shift +539.5 ps.

The final stage wrote the GDS and views; the layout after it is
``runs/gmp_ingress_t13.png``.

4 Sign-off of T13
=================

``signoff run signoff/gmp_ingress.toml --record -j 10`` (signoff 1.6d) on
T13, after the partition's own sign-off on P11's GDS (``port_run5.rst``,
section 7), ended::

    SIGNOFF FAIL gmp_ingress (not signed off): 26 passed; failed: slack,
        electrical, levels; not applicable: frozen, antenna, rebuilt,
        faults, record

* levels: its own check passed; it failed only because the pending row
  ``gmp_ingress:levels`` had nothing left to cover ("remove the row"). The
  row is removed. T12b's failure therefore came, as supposed, from the
  partition's GDS having been written again after its sign-off.
* slack, setup/func/SS: -15.4 ps on three endpoints, all fed from
  ``cell_ready``'s budget or left undelayed: ``u_cell_out.pool_count_q[1]``
  (-15.4), the enable of ``u_cell_out.g_pool[1]``'s clock gate (-8.1) and
  ``u_cell_out.g_pool[0].entry_q[499]`` (-6.8). The input budget counts in
  sign-off from ``u_slice7.g_queue[27].entry_q[4]``, clocked at 924.3 ps,
  where a fresh flow session counted from a register at 897.8 ps and read
  +12.2 and +19.5 ps on the first two.
* slack, hold/func/SS, TT, FF: the 512 line-port endpoints (-244.5, -195.6
  and -168.3 ps), the fault of the command in the pending row that starts
  with 'tool:', tried again with the same result; and at FF 49 more, from
  the partitions' ``wd_data`` outputs into the slices' bank write
  registers, by up to 5.3 ps (``u_port5/wd_data[41]`` into
  ``u_slice5.bank_write_data_q[41]``). These are new with the corrected
  ``_min`` views, which the flow's hold ECO read but did not repair: it
  stopped with RSZ-0064 on a scan input and kept one buffer.
* electrical: one pin over the slew limit at SS in both modes,
  ``_62547_/A`` at 328.6 ps against 320 ps. Its net was not read.

Every other check passed, drc among them (on 312 of 1,560 windows, as the
command draws them), lvs, clocks (port skew included), routing, macros,
crossings, equiv, rtl, gatesim, bench (25 of 25), coverage, mutants, power
(304.95 mW, near T11c's 304.76; T12b's 170.35 mW was not examined) and ir.
Hold in shift passed at every corner. The figures are in
``runs/signoff.csv``.

5 Measurements
==============

From ``make top-reports scan-shift`` on T13's final database (the flow's
timing, which reads the partition's model):

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - Target
   * - Hold buffers (``hold_report.tcl``)
     - 7,423, 756.9 um2, 7.48 % of cell area
     - under 10 %
   * - Hold slack in func at SS, TT, FF
     - +12.3, +10.4, +3.0 ps
     - 0 or more
   * - Hold slack in shift at SS, TT, FF
     - +7.3, +10.4, +3.0 ps
     - 0 or more
   * - SLVT share (``netlist_stats.py``)
     - 10,418 cells, 18.0 %
     - at most 35 %
   * - Utilization east of the partitions (``utilization.tcl``)
     - 59.79 %
     - 52 %
   * - Scan chains 32 to 37 (``scan_report.py``)
     - 1,946 to 1,950 flops, 11,696 in all
     - at most 2,000

The scan shift simulation on the final netlists of T13 and P11 passed: all
38 chains returned the pattern after exactly their length, the longest
2,399 flops in 2,462 shift cycles.

6 Not run or not checked
========================

T13 was not timed flat (``flat_timing.tcl``, about 36 GB, could not run
beside the sign-off within the session). The cause of global route's
different figures against T12b was not found. The slew violation's net and
the reason why ``repair_timing -hold`` kept one buffer of the 51 endpoints
in the hold ECO were not read. ``eco_skew.tcl`` bounds each delay by the
hold slack at the delayed registers' data pins, not at their scan inputs,
which the shift pass and ``eco_scan_hold.tcl`` then had to mend; its
estimate of a BUFx2 (18 ps at SS, 9 at FF) was checked only by the slacks
printed after insertion (about 20 and 6 ps). CI (``.ci/run``) passed on a fresh clone of 398d6a5
(``ci: 6 passed, 0 failed``, 19 minutes).
