================================================================
gmp_ingress, eighteenth record: the reset synchronizer (T24)
================================================================

Run T24 takes the top from its floorplan on the synthesized netlist of
runs T21 to T23 (RTL of a65c33f) and the views of partition run P13, with
``make top THREADS=12`` on the flow of a16e4a2: T22's outline (die
293.328 × 518.4 um, 70f536e reverted in 29a2f3c), the synthesis buffers
removed, and the core reset synchronizer's two flops placed fixed on the
row nearest mid-height east of bank A (``top_run17.rst``, section 2). The
top's ECO stages pad their new cells (2219959, 84b1cb7).

A first start on 6a08378 held the two flops in an inclusive region of
their own instead; the global placer diverged on it (GPL-0304, a region of
two cells in four bins), so the flops are now placed in the floorplan.
A second start on b6aac8a placed them two sites apart; repair after
placement sized the first up in place to SDFHx4, which then overlapped
the second (DPL-0033), so they now stand 56 sites apart.

1 Stages
========

Stage figures in ps (func; estimated parasitics before ``5_3_eco``, the
flow's extraction from it on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (TNS)
     - Hold SS / FF
     - Seconds
   * - ``3_place``
     - 56,110
     - -20.7 (-1,397)
     - +37.1 / -
     - 1,113

2 Paths
=======

After placement (report_checks at SS on the stage's database with
placement parasitics) 152 endpoints fail, worst -20.7 ps: 57 start at
``u_port4/wd_trib``, 50 at ``u_slice0.cell_full``, 22 at the core reset's
synchronizer (worst -19.0 ps, all into ``u_ingress_regs.counter_hold_q``;
no partition's ``crst_n`` pin among them) and the rest at the slices'
queue registers. T22 read -23.2 ps (TNS -564 ps) and T23 -89.0 ps (1,768
endpoints) at the same point.

3 Not yet run
=============

The stages after ``3_place``, flat timing, the project's measurements and
sign-off had not run when this record was written.
