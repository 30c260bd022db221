=============================
gmp_port, first complete run
=============================

The partition was synthesized once from the RTL of this day and taken
through floorplan, power grid, scan insertion, placement, clock tree and
global route, each stage saving its database. Settings are those committed
in flow/gmp_port and flow/common.

1 Synthesis
===========

Synthesis gave 39,096 cells, 9,506 flops and 477 clock gates. The flop count
is over the 8,000 that four chains of 2,000 allow, so the stitched chains are
2,377 flops long. The largest groups are the per-tributary residues of the
byte packer (1,888), the slot store (1,280), the crossing FIFO storage
(1,224) and the Cm rows of the JC check (882).

The following lines are from ``reports/1_synth.stats``::

    cells               39193
    flops                9506
    clock_gates           477
    rvt_cells           32575   83.1 %
    slvt_cells           6120   15.6 %

2 Clock tree
============

The first tree left setup at -114 ps and hold at -435 ps (SS) before any
repair. The skew report of the repaired tree (``4_2_cts_skew.rpt``) shows
the latest lclk sink 438 ps after the source, over the 350 ps target; the
cause was not analysed in this run. Repair after the tree, with the SDC
sourced again once the tree was built, brought setup and hold back::

    Clock lclk
     438.18 source latency u_lrst_sync.u_sync.q$_DFF_P_/CLK ^
    -284.07 target latency u_byte_pack.g_slot_row[1].g_slot[6].u_slot_gate.u_icg/CLK ^

The table below compares the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Utilization
   * - 3_place
     - +8.6
     - +14.0
     - not timed
     - 60.8 %
   * - 4_1_cts
     - -114.0
     - -435.3
     - -251.3
     - 67.0 %
   * - 4_2_cts_repair
     - +10.3
     - +19.5
     - +8.0
     - 67.9 %
   * - 4_3_cts_shift (mode shift)
     - +1,870.4
     - +32.9
     - +8.0
     - 68.1 %
   * - 5_1_grt
     - +10.4
     - +26.2
     - +8.0
     - 68.2 %

Global route reported no overflow (M2 at 59.9% use, the busiest layer).

3 Detailed route
================

Detailed routing started from the global-route database with 6 threads on
a machine shared with other runs. Its first iteration took about 110
minutes and ended with many violations::

    Completing 100% with 12048 violations.
    [INFO DRT-0199]   Number of violations = 17417.
    [INFO DRT-0195] Start 1st optimization iteration.

A second attempt reserved more of the lower layers in global route (M2
0.60, M3 0.45, M4 0.20, 0.15 above, as now committed in grt.tcl), because
the first had filled M2 to 60% and left M5 at 4%. Its first pass took 63
minutes and ended with 13,438 violations. That run was stopped early in its
second pass when the working session ended, so no routed database, GDS or final view exists. The
violations were not broken down by rule or layer. Global route had shown
no overflow, so the violation count after the first pass is the first
figure to explain in the next run (pin access at 68% utilization is one
candidate, not yet checked).

4 Open after this run
=====================

- The flop count and chain length miss their targets (9,506 and 2,377).
- Utilization rose from 58.0% at the floorplan to 68.2% at global route,
  because repair and hold buffers added 1,100 um2.
- lclk misses its clock targets. The project's clock report on the
  global-route database gave::

      clock  corner     early ps    late ps  spread ps
      lclk   slow          350.8      468.7      117.8
      cclk   slow          141.4      170.8       29.5
      pclk   slow          126.7      151.1       24.4
- The netlist of this run was synthesized before the last edits of the
  line stages and the packer (a re-synthesis was started and stopped, and
  the stages were then run on the older netlist). The committed RTL
  synthesizes with the same settings to 37,697 cells and 9,538 flops (32
  more: a one-hot copy of the tributary number that cuts a fan-out chain).
  The layout therefore does not match the committed RTL, and ``make port``
  synthesizes again before any later stage.
