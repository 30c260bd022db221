=======================================================
gmp_ingress, sixth record: runs T11, T11b and T11c
=======================================================

Runs T11 to T11c took the top from its tree stage to GDS on the views of run
P10 with ``make top THREADS=8``, to close the items that run T10b left open
(fifth record): setup at SS into ``u_cell_out``'s pool, the port skew of
``u_cell_out.pool_read_q`` and the balance of ``tclk`` on the partitions'
pins. The RTL is that of acdce6c, and the testbench that of 74ad644, whose
new checks are described in the bench record.

1 Changes
=========

The three runs differ from T10b in the flow alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - T11
     - c1dca35
     - ``tclk`` feeds of SLVT BUFx12f repeaters every 100 um; the ECO keeps
       registers on port paths off its far-clock buffers, and makes HB hold
       buffers on paths within 40 ps of a setup miss as small as their hold
       slack allows
   * - T11b
     - 06c9447
     - the nets that the shift pass leaves alone are every net whose driver
       has under 60 ps of setup slack, not only the nets of each endpoint's
       worst path; scan inputs on such nets get a buffer of their own
   * - T11c
     - 3ccdc8d
     - that bound raised to 130 ps; a new stage buffers output ports with
       under 5 ps of shift hold

1.1 Shift balance
-----------------

In T10b the RVT BUFx8 repeaters of the ``tclk`` feeds took 55 to 65 ps a
stage at SS, nearly all of it cell delay (``report_dcalc``: 51.7 ps for
BUFx8_ASAP7_75t_R into 9.5 fF), and the routed pin of u_port0 saw ``tclk``
at 574.0 ps against a target of 449.0 ps. With SLVT BUFx12f every 100 um the
feeds alone bring every pin in early, and the chains close the rest::

    shift_balance: round 1 u_port0 tclk 315.2 cclk 877.3 pclk 755.1 target 449.0 ps
    shift_balance: round 1 u_port7 tclk 92.9 cclk 861.8 pclk 758.4 target 442.9 ps
    shift_balance: round 5 u_port0 tclk 442.0 cclk 877.3 pclk 755.1 target 449.0 ps
    shift_balance: round 5 u_port7 tclk 434.4 cclk 861.8 pclk 758.4 target 442.9 ps

At placement all eight pins stand between 9 ps before and 11 ps after their
targets (T10b: up to 82 ps after), with 19 repeaters and 57 chain buffers.

1.2 Hold buffers on setup paths
-------------------------------

The flow's own timing counts port budgets from one reference register for
both corners, while sign-off picks the register nearest each corner's own
mean. On T10b the flow's reference stood 21.5 ps before the mean at SS,
which explains most of the difference between the flow's timing of the
final database (-5.1 ps on ``pool_count_q[1]``) and sign-off's -31.6 ps. The paths also ran through two HB4 hold buffers of 105
and 113 ps at SS with 39 to 48 ps of hold slack after them. The ECO now
replaces such cells by the smallest of BUFx2 and the HB cells that keeps
``hold_margin`` plus that reference gap (8.9 ps on T11) of hold slack. On
T11 it reduced 22 of 32, and the stage ended at +22.3 ps by its own timing
(0.0 ps after ``5_3_eco``), which section 2 qualifies.

2 Stages
========

Stages up to 4_2_cts_repair were not run again: the tree stage of cb32438
rebuilt a byte-identical database. Slack in ps, from each stage's own
timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Time
   * - 4_3_cts_shift (shift)
     - +1,439.0
     - +11.0
     - +8.0
     - 107 s
   * - 5_1_grt
     - -7.3
     - +15.1
     - +7.7
     - 324 s
   * - 5_3_eco (extracted)
     - 0.0
     - +8.0
     - -0.4
     - 552 s
   * - 5_3_eco_electrical
     - +22.3
     - +14.0
     - +6.7
     - 892 s
   * - 5_4_eco_shift (shift, T11 and T11b)
     - +564.8
     - +1.7
     - -9.0
     - 442 s
   * - 5_3_eco_electrical (T11c)
     - +22.3
     - +14.0
     - +6.7
     - 1,048 s
   * - 5_4_shift_pass (shift, T11c)
     - +564.3
     - +15.1
     - +0.7
     - 426 s
   * - 5_4_eco_shift (shift ports, T11c)
     - +564.3
     - +15.1
     - +0.7
     - 229 s

Global route had no overflow (869,727 um of wire). The router's passes left
14,051, 1,380, 675, 10 and 0 violations in 13.2 minutes. The final stage's
own summary is timed before extraction and is not quoted, and each ECO
stage's figures come before its rerouted nets are extracted.

3 Run T11
=========

Sign-off of T11 (``--record -j 8``) was stopped after gatesim, once its slack
was read: setup at SS had fallen to -76.6 ps on 23 endpoints, from
``cell_ready`` into ``u_cell_out.pool_count_q[0]``. The flow's timing of the
final database agreed (-64.4 ps). The path carried a new HB4 cell
(``hold11805``, 110.7 ps at SS) that the shift pass had put in after the
ECO. The list of nets that the pass leaves alone held only the nets of each
endpoint's worst path, and this was the second path into its endpoint.

4 Run T11b
==========

T11b made the list from every net whose driver has under 60 ps of setup
slack (3,751 nets against 2,376), and put a buffer ahead of the 22 scan
inputs on such nets. ``signoff run signoff/gmp_ingress.toml --record -j 12``
found:

- slack: setup -31.4 ps at SS on 21 endpoints, again from ``cell_ready`` into
  the pool, now through an HB4 cell (``hold11828``, 111.8 ps) that the shift
  pass put on a path with about 80 ps of setup slack, outside the 60 ps
  bound; ``prdata[4]`` at -0.2 ps of shift hold at FF, where the shift pass
  had read +3.4 ps; and the line ports' hold, listed as a fault of the
  command,
- clocks: port skew now passes, and the pending row for it was removed.

Both slack misses led to T11c.

5 Run T11c
==========

T11c raised the bound to 130 ps (14,721 nets, 85 scan inputs buffered
apart), and its new stage ``5_4_eco_shift`` (flow/gmp_ingress/shift_ports.tcl)
buffered ``prdata[4]``, which the shift pass left at +3.1 ps::

    shift_hold: 14721 of 14721 nets near a functional setup miss left alone
    shift_hold: hold slack -24.479196545471655 ps
        final |  0 |  37 |  0 | +0.0% |  0.654 |  0.000 | u_cell_out.pool_count_q[1]$_SDFF_PN0_/D
    shift_ports: prdata[4] at 3.1 ps
    shift_ports: 1 output ports buffered

The shift pass now mended every endpoint to zero or more, the scan inputs of
the chain links that T11 and T11b left at -9.0 ps among them. The routed
``tclk`` pins of the partitions see the edge between 413.1 and 459.7 ps at
SS, against targets of 390.6 to 449.0 ps (T10b: 412.0 to 574.0 ps, from the
same probe of the final database in mode shift).

6 Sign-off of T11c
==================

``signoff run signoff/gmp_ingress.toml --record -j 10`` on T11c with P10's
views ended::

    PASS  drc          3 of 3 items passed, 1663 s
    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack

It passed lock, placement, size, grid, structure, design, crossings,
parasitics, electrical, bench (25 of 25), corners, macros, coverage (99.56 %
of lines, 99.07 % of branches), equiv, routing, gatesim (24 of 24), power
(304.8 mW), ir, lvs, exceptions, clocks (13 of 13, port skew included),
constrained, sdc, rtl, mutants (27 of 30 and 19 of 20, the four survivors of
the bench record), drc (on 312 of 1,560 windows, as the command draws them),
levels and goals, and wrote its figures to ``runs/signoff.csv``. Slack is
open on two listed items:

- setup -16.2 ps at SS on 7 endpoints, from ``u_port1``'s outputs into
  ``u_slice1``'s step, queue-gate and bank registers. The flow's timing of
  the final database reads the same. The ECO's own figure of +22.3 ps came
  before its rerouted nets were extracted, and on the final route a NAND2
  after the output's buffer tree takes 124 ps at SS. The paths from
  ``cell_ready`` into the pool now pass.
- hold at the line ports, -244.5 ps at SS, which the command counts from the
  clock port (a fault of the command, listed, with flat timing standing in).

Hold in mode shift passes at every corner, ``prdata[4]`` included.

7 Measurements
==============

The project's own measurements on the final database of T11c, against T10b:

.. list-table::
   :header-rows: 1

   * - Measurement
     - T10b
     - T11c
     - Target
   * - Utilization east of the partitions (``utilization.tcl``)
     - 59.79 %
     - 59.76 %
     - 52 %
   * - Hold buffers (``hold_report.tcl``)
     - 7.68 % (7,619 cells)
     - 7.50 % (7,437 cells)
     - under 10 %
   * - Hold in func at SS, TT, FF
     - +10.5, +14.9, +2.3 ps
     - +17.8, +18.4, +2.1 ps
     - 0 or more
   * - Hold in shift at SS, TT, FF
     - +10.5, +14.9, +2.1 ps
     - +17.8, +9.6, +0.7 ps
     - 0 or more
   * - SLVT share of the final netlist
     - 17.9 %
     - 18.0 %
     - at most 35 %
   * - Flops, longest chain
     - 11,696, 1,950
     - 11,696, 1,950
     - 12,000, 2,000
   * - Scan shift simulation, 38 chains
     - pass
     - pass, each chain exactly its length (T11b and T11c)
     - pass

The four-state reset simulation runs on the synthesized netlists, which
these runs did not change, and was not run again.

8 Flat timing
=============

``scripts/flat_timing.tcl`` on T11c and P10 (5,565 drivers unannotated, all
of them the tree's dummy loads) ended FAIL::

    mode   corner   check        wns ps         tns ps  endpoints
    func   slow     setup         -14.5          -39.1          6
    func   slow     hold           13.8            0.0          0
    shift  slow     setup         608.4            0.0          0
    shift  slow     hold          -41.1        -2666.5        221
    func   typical  hold            4.1            0.0          0
    shift  typical  hold          -62.2       -14875.0        846
    func   fast     hold           -7.3         -152.6         56
    shift  fast     hold          -85.7       -45499.0       1734

The mean ``tclk`` arrival of the ten trees now spreads over 58.0 ps at SS
(980.2 to 1,038.2 ps), 59.0 ps at TT and 85.1 ps at FF, within the 100 ps
allowed (T10b: 167.1 ps at SS), and the pending row for it was removed. The
line ports pass in func (hold +82.0, +47.5 and +26.7 ps, setup +149.7 ps at
SS), and in shift miss by up to 53.6 ps at FF.

The hold misses in both modes run from a partition's FIFO word registers
into the slices. The partition's fast view gives each output the late
clock-to-output of the partition's own timing, with its 5% late derate:
u_port5's ``cclk`` to ``wd_data[31]`` reads 226.1 ps at 5 fF in the view's
session against 196.3 ps early, because write_timing_model keeps one table
an arc. The top's repair at FF therefore sees these paths up to about 28 ps
better than flat timing does. In shift, ``u_port7``'s ``tclk`` pin, 22.7 ps
before its target on the final route, adds to it.

Correction, from run T12: the view holds no derate. write_timing_model sets
the derates and port loads aside (a view written with the derates removed
came out the same), and gives each clock-to-output arc the latest arrival
of all paths to the output: on ``wd_data[31]`` at FF without derates and
port load, 208.5 ps latest against 200.1 ps earliest. The top's own derate
of 0.95 then applies to the latest arrival. T12 adds views for hold that
hold the earliest arrival.

.. list-table::
   :header-rows: 1

   * - Tree at SS
     - Early, late (ps)
     - Spread (ps)
     - Limit
   * - cclk
     - 706.2, 971.0
     - 264.8
     - 595 ps, 100 ps
   * - cclk SRAM pins (reported apart)
     - 655.0, 805.0
     - 150.0
     - lead over their launch registers
   * - pclk
     - 550.4, 747.8
     - 197.4
     - 595 ps, 100 ps
   * - lclk0 to lclk7
     - 333.4 to 334.1, 446.4 to 447.1
     - 113.0
     - 350 ps, 80 ps
   * - tclk, mean of the ten trees
     - 980.2, 1,038.2
     - 58.0
     - 100 ps

At FF the SRAM pins see ``cclk`` between 397.4 and 490.3 ps.

9 Not run or not checked
========================

The sign-off of T11 was stopped after gatesim, and T11 and T11b were not
measured flat. The partition was not run again. Its sign-off was repeated on
the testbench of 74ad644 with signoff 1.6d and passed again (``SIGNOFF PASS
gmp_port: 26 passed``, the same figures). The partition views' fast
clock-to-output was read on one output only, and writing the fast view
without the late derate was not tried. No ECO was made for the last setup
miss of T11c.
