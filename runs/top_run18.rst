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
