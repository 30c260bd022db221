==============================================================
gmp_ingress, sixteenth record: synthesis buffers removed (T22)
==============================================================

Run T22 takes the top from its floorplan on the synthesized netlist of
run T21 (RTL of a65c33f) and the views of partition run P13, with ``make
top THREADS=12`` on the flow of 9aceb64: the top's floorplan removes the
3,238 synthesis buffers once the outline is sized (``top_run15.rst``,
section 2), and ``eco_skew.tcl`` passes over the tree's dummy loads
(8fc3115).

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
   * - ``2_1_floorplan``
     - 3,238 synthesis buffers removed
     - -
     - -
     - -
   * - ``3_place``
     - 56,084
     - -23.2 (-564)
     - +33.3 / -
     - 913

2 Not yet run
=============

Every stage after those in the table, flat timing, the project's
measurements and sign-off had not run when this record was written.
