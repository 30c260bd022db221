=======================================================
gmp_port, fifth record: three trees behind the tclk pin
=======================================================

Run P10 took the partition through the whole flow on the RTL of acdce6c,
which gives ``gmp_port`` its own ``cclk`` and ``pclk`` multiplexers on the
``tclk`` pin, with the flow of 8537da6.

1 Cause and change
==================

Sign-off of run P9 failed only in mode shift: hold -278.7 ps at SS on 107
endpoints, from the crossing FIFO's read pointers into their synchronizers,
and output hold -166.1 ps on 137 of 141 outputs. In shift one ``tclk`` edge
reached the partition's ``tclk``, ``cclk`` and ``pclk`` pins together, and
the ``lclk`` tree, behind its pin buffer and multiplexer and with 9,255 of
the 9,593 flops, saw it about 270 ps after the other two. The partition's
constraints could not describe the top's earlier feed of the ``tclk`` pin,
and buffers on the paths between the trees had cost functional setup in run
P8.

In P10 all three trees hang on the ``tclk`` pin in shift. The shift stage
measures the mean ``tclk`` arrival of each tree at SS and puts a chain of
buffers on the test input of the ``cclk`` and ``pclk`` multiplexers (the
shared AND of ``tclk`` and ``test_mode`` feeds all three, so each chain sits
between that gate and one multiplexer). Mode func does not pass through the
chains. Shift hold repair then covers every path, the data ports included.
The stage printed::

    shift_balance: round 1 lclk_int mean 661.8 ps, latest tree 661.8 ps
    shift_balance: round 1 cclk_int mean 500.9 ps, latest tree 661.8 ps
    shift_balance: round 1 pclk_int mean 520.6 ps, latest tree 661.8 ps
    shift_balance: round 5 cclk_int mean 664.0 ps, latest tree 664.8 ps
    shift_balance: round 5 pclk_int mean 660.5 ps, latest tree 664.8 ps
    shift_balance: 11 buffers ahead of the cclk and pclk muxes
    shift_hold: hold slack -30.834418475152038 ps

and repaired the 105 endpoints below the 8 ps margin with 44 buffers. A first
trial of the same run had brought the trees together with chains at the
``cclk`` and ``pclk`` pins, which also delayed them in func by about 270 ps;
it was stopped, because the top must balance its own tree to that latency and
the ``cclk`` insertion through the hierarchy is limited to 595 ps.

Two faults of the flow showed on the way. The shift pass after the ECO found
344 endpoints under its margin but one below zero, and the 300 buffers that
it put in left the incremental global route congested (GRT-0116); after the
route it now repairs with a 2 ps margin (two buffers). The ECO writes the
nets of paths within 60 ps of a setup miss, which that pass leaves alone
(824 nets here), because in run T9 it had put a delay cell on a functional
path of the top.

2 Stages
========

The stages, with slack in ps from each stage's own estimate, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Utilization
     - Time
   * - 4_2_cts_repair (func)
     - +10.7
     - +11.9
     - +7.3
     - 59.0 %
     - 245 s
   * - 4_3_cts_shift (shift)
     - +1,999.4
     - +11.9
     - +8.0
     - 59.1 %
     - 173 s
   * - 5_3_eco (func, extracted)
     - +18.2
     - +13.8
     - +1.5
     - 59.2 %
     - 21 s
   * - 5_4_eco_shift (shift, extracted)
     - +1,297.2
     - +13.8
     - +3.1
     - 59.2 %
     - 204 s

The detailed router converged to no violation in 12.1 minutes. The ECO found
no miss on the extracted route and changed nothing.

3 Sign-off
==========

The first ``signoff run signoff/gmp_port.toml --record`` on P10 passed 25
checks and failed slack only on the two rows of ``signoff/pending`` for hold
in mode shift, under which nothing failed any more. With those rows removed
(and the row of the project's shift hold report), the second run ended::

    PASS  slack        30 of 30 items passed, 371 s
    SIGNOFF PASS gmp_port: 26 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, goals, faults, record

It passed placement, size, structure, design, lvs, crossings, grid,
parasitics, electrical, slack, corners, equiv, bench (18 of 18), routing,
power (16.80 mW), clocks, constrained, sdc, exceptions, ir, coverage, rtl,
drc, gatesim and mutants, and wrote its figures to ``runs/signoff.csv``:
setup slack +18.2 ps and hold slack +3.6 ps over every mode and corner,
7,373.9 um2 of cells in a core of 12,522 um2.

4 Measurements
==============

The project's own measurements on the final database of P10, before and
after the change:

.. list-table::
   :header-rows: 1

   * - Measurement
     - P9
     - P10
     - Target
   * - Hold in shift at SS, TT, FF (``hold_report.tcl``)
     - -278.7, -215.9, -176.9 ps
     - +13.8, +12.5, +3.1 ps
     - 0 or more
   * - Hold in func at SS, TT, FF
     - +20.7, +13.8, +7.4 ps
     - +13.8, +12.5, +3.1 ps
     - 0 or more
   * - Hold buffers
     - 3.22 % (2,321 cells)
     - 3.24 % (2,355 cells)
     - under 8 %
   * - Utilization (``utilization.tcl``)
     - 59.00 %
     - 59.19 %
     - 58 %
   * - SLVT share of the final netlist
     - 16.6 %
     - 17.4 %
     - at most 35 %
   * - Flops, longest chain
     - 9,593, 2,399
     - 9,593, 2,399
     - 8,000, 2,000
   * - lclk at SS (``clock_report.tcl``)
     - 336.5 to 451.3 ps
     - 353.7 to 468.2 ps, 114.4 ps spread
     - 350 ps, 80 ps
   * - cclk and pclk at SS
     - 116.5 to 148.2 and 118.8 to 142.4 ps
     - 234.7 to 274.9 and 266.2 to 307.9 ps
     - within 595 ps through the hierarchy
   * - Scan shift simulation
     - 4 chains pass
     - 4 chains pass, each exactly its length
     - pass
   * - Four-state reset simulation
     - pass
     - pass, 5 control outputs known from 80.3 ns
     - pass

The ``cclk`` and ``pclk`` trees are about 120 ps later in func than in P9:
their pins now have pin buffers, and the multiplexers stand in the middle of
the core, where the tree stage places every clock multiplexer. The view's
clock-tree paths grew from 62 to 79 ps to 209 to 221 ps for ``cclk``. The
shift view gives 562 to 635 ps behind the ``tclk`` pin.

5 Not run or not checked
========================

The ``cclk`` and ``pclk`` multiplexers were not placed beside their pins,
which would have kept most of the 120 ps. The flat timing of the block with
P10 is recorded with the top's run.

6 Rebuild P10r
==============

The build folder was lost between sessions. ``make port THREADS=8`` on the
flow of 3fd3bda (the RTL of acdce6c) rebuilt the partition from synthesis to
GDS: 38,779 cells and 9,593 flops after synthesis, and each stage's own
figures equal to P10's (``5_3_eco`` +18.2, +13.8 and +1.5 ps; ``5_4_eco_shift``
+13.8 and +3.1 ps of hold at SS and FF; route converged in 609 s). The
databases were not compared byte for byte with P10's, which were lost.
``signoff run signoff/gmp_port.toml -j 12`` (signoff 1.6d, without
``--record``) ended::

    SIGNOFF PASS gmp_port: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, goals, faults

with setup slack +18.2 ps, hold slack +3.6 ps, 7,373.9 um2 of cells and
16.80 mW. The top was not rebuilt on this partition in that session.

7 Rebuild P11
=============

The build folder was lost once more. ``make port THREADS=8`` on the flow of
0b264a8 (RTL of acdce6c) rebuilt the partition from synthesis to GDS in 30
minutes, with each stage's own figures equal to P10's (``5_3_eco`` +18.2,
+13.8 and +1.5 ps; ``5_4_eco_shift`` +13.8 and +3.1 ps of hold at SS and
FF; route converged in 490 s). The one change is in the views: the earliest
arrivals behind the ``_min`` views are now read in a session of their own
(``VIEW_MIN=1``), since in the session that had just run ``report_checks``
and ``write_timing_model`` they came back stale after ``unset_timing_derate``
and ``set_load 0``. ``u_port0``'s ``wd_data[31]`` at FF now reads 200.1 ps
(fall), the figure of a fresh session, where the views of P10 held 206.7.
``scripts/min_view.py`` moved the 282 clock-to-output tables of each view by:

.. list-table::
   :header-rows: 1

   * - Corner
     - P10 (stale arrivals)
     - P11
   * - SS
     - 13.7 to 28.1 ps
     - 26.3 to 42.6 ps
   * - TT
     - 8.9 to 19.0 ps
     - 17.9 to 28.3 ps
   * - FF
     - 7.1 to 13.8 ps
     - 13.9 to 20.5 ps

The models themselves come from the same session as before. ``signoff run
signoff/gmp_port.toml -j 7`` (signoff 1.6d, without ``--record``) ended::

    SIGNOFF PASS gmp_port: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, goals, faults

with setup slack +18.2 ps, hold slack +3.6 ps, 7,373.9 um2 of cells and
16.80 mW; mutants 2 of 2 items (survivors 93 and 104 in ``byte_pack.sv``,
as before). This is the partition that top run T13 reads.

8 Rebuild P11 on a new machine
==============================

The build folder was lost again, with the machine. ``make port THREADS=8``
on the flow of 5a6913f (RTL of acdce6c) rebuilt the partition from
synthesis to GDS in 35 minutes, with 38,779 cells after synthesis and each
stage's own figures equal to P11's (``5_1_grt`` +11.1 ps setup at SS;
``5_3_eco`` +18.2, +13.8 and +1.5 ps; ``5_4_eco_shift`` +13.8 and +3.1 ps of
hold at SS and FF). ``signoff run signoff/gmp_port.toml -j 7`` (signoff
1.6d, without ``--record``) ended::

    SIGNOFF PASS gmp_port: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, goals, faults

with setup slack +18.2 ps, hold slack +3.6 ps, 7,373.9 um2 of cells,
268,100 um of wire and 16.80 mW, the figures of P11. This is the partition
that top run T18 reads.
