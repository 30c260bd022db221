=======================================================
gmp_ingress, tenth record: run T15
=======================================================

Run T15 continued run T14 (``top_run9.rst``) from its database
``5_9_eco_scan_hold``, on the same views of partition run P11, RTL of
acdce6c and testbench of 74ad644. It adds four stages before ``6_final``:
``5_10_eco_capture`` and ``5_11_eco_capture_setup`` (commits 2fd9a37 and
2ccef50), then ``eco_corners.tcl`` and ``eco_scan_hold.tcl`` once more as
``5_12_eco_corners`` and ``5_13_eco_scan_hold`` (a157fc3, the flow of
record). Every stage up to
``5_9_eco_scan_hold`` is T14's, unchanged (``make`` found their stamps
equal).

1 Why flat timing missed hold in shift
======================================

T14's flat timing met mode func at every corner and missed hold in mode
shift by 52.8, 72.2 and 91.4 ps at SS, TT and FF (370, 1,128 and 1,956
endpoints), while sign-off passed shift hold on the partitions' views.
A flat session at FF and at SS in mode shift, grouping each failing
endpoint by where its worst path starts and ends, read:

* 1,695 of the 1,956 endpoints at FF are data inputs of the slices'
  registers (queue entries, bank and stamp addresses, the first-slot and
  drop registers), on paths from a partition's ``wd_*`` outputs; 257 are
  the line ports into the partitions' line registers against the flat mean
  arrival, three the cell ports and one a scan input.
* In shift a partition takes ``tclk`` for all three of its trees through
  its own ``tclk`` pin and clock multiplexers (``gmp_port.sv``), while the
  slices take it through the top's cclk multiplexer and tree. Mean ``tclk``
  arrival at FF: the partitions' cclk flops 518.3 (``u_port7``) to 609.6 ps
  (``u_port0``), the slices' flops 600.9 to 609.7 ps; at SS 969.9 to
  1,016.6 ps against 1,044.0 to 1,053.4 ps. The shift balance
  (``shift_balance.tcl``, at placement and SS) aims each partition's
  ``tclk`` pin midway between the arrivals that the top's cclk and pclk
  trees would give its flops, and those trees' means stand 130 ps apart at
  FF (top pclk 473.3 ps, top cclk 604.9 ps).
* The partitions' views are written in mode func, so a ``wd_*`` output's
  arc starts at the partition's ``cclk`` pin, which in shift carries no
  edge into the partition. Neither the flow nor sign-off therefore times
  these capture paths from their real launch; flat timing does.

The flat report's tree balance in shift grouped the partitions' cclk and
pclk flops with the top's and so showed ten trees within 91.2 ps at FF.
``flat_timing.tcl`` now reports the 26 trees that shift has (three in each
partition, two at the top) apart.

2 The stages eco_capture and eco_capture_setup
==============================================

``make`` writes the netlist and a fresh extraction of ``5_9_eco_scan_hold``
(``capture_netlist.tcl``) and times it flat in mode shift at SS, TT and FF
in three sessions side by side (``capture_hold_table.tcl``, which runs
``flat_timing.tcl``'s session and lists each endpoint at the top whose
worst hold path leaves a partition by an output pin, under +10 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints under +10 ps
     - From partition outputs
     - Output pins
   * - SS
     - 572
     - 544
     - 195
   * - TT
     - 1,551
     - 1,334
     - 442
   * - FF
     - 8,582
     - 2,052
     - 520

``eco_capture.tcl`` mends the 1,725 endpoints that miss at one corner or
more, to +10 ps at every corner, timed at SS alone in func with the delay
at TT and FF taken as a share of it (0.64 and 0.45, from the kit's HB4xp67
tables). Where setup at SS leaves room on every path through a partition
output pin, one chain beside the pin delays its net (427 pins); otherwise
the endpoints move to chains that tap the nets beside them (277 taps),
and the net's other loads, such as the cell-index bits into the slices'
address logic, stay undelayed. 704 chains of 1,613 cells (HB4xp67 and a
BUFx2 at each end): 141 of one cell, 267 of two, 230 of three, 62 of four.
131 stopped short of their target where setup at SS would have kept less
than +30 ps at a load; 4 endpoints had no room for even the end cell.
2,313 nets were rerouted clean in 654 s.

After extraction the stage read setup -166.9 ps at SS, on the enables of
``u_slice7``'s queue clock gates. A net whose loads change loses its
extracted parasitics, and the stage had judged setup with the moved loads'
nets read without wire. ``eco_capture_setup.tcl``, timed at SS alone on
the extraction, found 331 endpoints under +3 ps behind 127 chains; it moved
4 loads back to the nets their chains tap (the decode gates behind
``u_port5``, ``u_port6`` and ``u_port7``'s ``wd_index`` chains among them),
took one delay cell off 4 chains, and removed 120 chains that served one
load and had no room left (most of them the bare end cell). 130 nets were
rerouted clean in 512 s; setup read -3.0 ps at SS (``u_slice5``'s queue
gate enables and ``u_cell_out.g_pool[1].entry_q[496]``), on paths through
no chain.

``5_12_eco_corners`` (``eco_corners.tcl`` as in T14) sized 7 cells: an
inverter and two AND2 gates on ``u_slice5``'s gate enables (-2.96 to +18.38,
-2.88 to +6.59 and +0.34 to +11.24 ps) and four BUFx16f to BUFx12f on
``u_cell_out``'s pool and output paths. It found no data input under +4 ps
of hold at FF. 15 nets were rerouted clean; after extraction setup read
+0.3 ps at SS (``u_cell_out.g_pool[1].entry_q[496]``, +5.31 ps in the
stage before routing), hold +12.5 ps at SS, and the FF session found no
endpoint under zero (1,215 s). ``5_13_eco_scan_hold`` found no scan input
under zero in shift (hold +3.0 ps, setup +532.5 ps).

3 Final stage and sign-off
==========================

``6_final`` wrote the final database, views and GDS from
``5_13_eco_scan_hold``; the layout is ``runs/gmp_ingress_t15.png``, alike to
T14's at this scale.

``signoff run signoff/gmp_ingress.toml --record -j 10`` (signoff 1.6d) on
T15, on the partition GDS that P11's own sign-off had passed, ended::

    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack;
        not applicable: frozen, antenna, rebuilt, faults, record

* slack: 33 of 36 items passed, as on T14. Setup in func at SS +0.3 ps
  (0.000308 ns; the flow's own reading after extraction was +0.3 ps), TT
  and FF met; hold in shift met at every corner; hold in func met at every
  corner except the 512 line-port endpoints (-244.5, -195.6 and -168.3 ps
  at SS, TT and FF), the three items of the pending row that starts with
  'tool:', tried again with the same figures.
* Every other check passed: drc (on 312 of 1,560 windows, as the command
  draws them), lvs, routing, macros, grid, ir, equiv, rtl, gatesim, bench
  (25 of 25), coverage, mutants, power (305.19 mW), clocks, sdc,
  constrained, exceptions, structure, crossings, placement, size, design,
  parasitics, electrical (13 of 13), levels, corners and goals. The figures
  are in ``runs/signoff.csv`` (wire length 765,796 um against 750,361).

Sign-off's shift hold passes as it did on T14, because it does not time
the capture paths that this run mends (section 1).

4 Measurements
==============

From ``make top-reports scan-shift`` on T15's final database (the flow's
timing, which reads the partition's model):

.. list-table::
   :header-rows: 1

   * - Figure
     - T15
     - T14
     - Target
   * - Hold buffers (``hold_report.tcl``, now counting the ``capture_hold_``
       cells too)
     - 8,975, 894.2 um2, 8.72 % of cell area
     - 7,518, 762.4 um2, 7.53 %
     - under 10 %
   * - Hold slack in func at SS, TT, FF
     - +12.5, +10.2, +3.0 ps
     - +12.3, +10.4, +3.0 ps
     - 0 or more
   * - Hold slack in shift at SS, TT, FF
     - +6.6, +10.2, +3.0 ps
     - +7.3, +10.4, +3.0 ps
     - 0 or more
   * - SLVT share (``netlist_stats.py``)
     - 10,419 of 59,332 cells, 17.6 %
     - 18.0 %
     - at most 35 %
   * - Utilization east of the partitions (``utilization.tcl``)
     - 60.16 %
     - 59.80 %
     - 52 %
   * - Scan chains 32 to 37 (``scan_report.py``)
     - 1,946 to 1,950 flops, 11,696 in all
     - the same
     - at most 2,000

The scan shift simulation on the final netlists of T15 and P11 passed: all
38 chains returned the pattern after exactly their length, the longest
2,399 flops in 2,462 shift cycles.

5 Flat timing
=============

``make flat-timing`` on T15 and P11 (5,565 drivers unannotated, all of
them the tree's dummy loads) ended FAIL::

    mode   corner   check        wns ps         tns ps  endpoints
    func   slow     setup           0.3            0.0          0
    func   slow     hold           12.5            0.0          0
    shift  slow     setup         588.2            0.0          0
    shift  slow     hold          -44.8         -569.8         55
    func   typical  hold            8.1            0.0          0
    shift  typical  hold          -48.4        -1919.6        189
    func   fast     hold            2.9            0.0          0
    shift  fast     hold          -70.2       -11437.5        702

Mode func still meets setup and hold flat at every corner, the line ports
among them (hold +82.1, +47.6 and +26.7 ps, setup +150.0 ps at SS, as on
T14). In mode shift the failing endpoints fell from 370, 1,128 and 1,956
to 55, 189 and 702, and the total from -55,294.7 to -11,437.5 ps at FF.
Of the 702 at FF, 262 are the ports' paths against the flat mean arrival
(line 258, -59.4 ps; cell 3, -11.7 ps; scan 1, -4.6 ps) and 440 lie inside:
capture paths into the slices' registers whose setup in func left no room
for delay (the worst ``u_slice7.bank_address_q[1][1]`` behind ``u_port7``'s
``wd_index[2]``, -70.2 ps; ``bank_address_q``, ``first_slot_q``,
``dropping_q``, ``cell_full`` and ``queue_head_q`` of ``u_slice4``,
``u_slice6`` and ``u_slice7`` make up most of them, by a flat session on the
database after ``5_11_eco_capture_setup``: 439 endpoints behind 124 output
pins). At SS the worst is a scan input of ``u_slice5`` from ``scan_in``
against the flat mean (-44.8 ps).

The mean ``tclk`` arrival of the 26 trees in shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top pclk
     - Top cclk
     - Partitions (cclk, lclk, pclk)
     - Spread of the 26 means
   * - SS
     - 834.2
     - 1,051.8
     - 972.0 to 1,026.2
     - 217.6 (FAIL against 100)
   * - TT
     - 604.2
     - 767.5
     - 698.8 to 768.1
     - 163.9 (FAIL)
   * - FF
     - 476.8
     - 608.1
     - 527.7 to 630.8
     - 154.0 (FAIL)

T14's report of 66.6, 64.4 and 91.2 ps (ten trees) had grouped each
partition's cclk and pclk flops with the top's; the trees were the same.
The top's pclk tree, whose 312 flops take tclk through the top's pclk
multiplexer, leads every other tree by 130 to 180 ps; the shift balance
sets the partitions between it and the top's cclk tree.

The trees in func are as on T14 (cclk 730.7 to 990.8 ps at SS, 260.1 ps
spread; pclk 566.0 to 745.4 ps, 179.4 ps; lclk 333.4 to 447.1 ps, 113.0 ps;
SRAM pins 669.5 to 825.0 ps at SS, 401.6 to 496.6 ps at FF).

6 Not run or not checked
========================

``eco_capture.tcl`` sizes its chains on timing that lost the parasitics of
every net it changed, which is why ``eco_capture_setup.tcl`` follows it;
the first stage's choices were not made again with estimated wires.
The remaining capture misses lie on endpoints whose setup in func leaves no
room for delay; only the partitions' ``tclk`` feeds, which serve shift
alone, could move them, and a later partition clock costs the line ports'
shift hold against the flat mean (at FF +6.9, +4.2 and +36.2 ps on
``u_port4``, ``u_port6`` and ``u_port7`` before this run). That change was
not tried. The partitions' views stay written in mode func, so sign-off
still does not time the capture paths from a partition's ``tclk`` in
shift; flat timing stands in.

CI (``.ci/run``) passed on a fresh clone of 4a63c1a with an empty HOME
(``ci: 6 passed, 0 failed``, 18 minutes).
