======================================================
gmp_ingress, seventeenth record: a wider outline (T23)
======================================================

Run T23 takes the top from its floorplan on the synthesized netlist of
runs T21 and T22 (RTL of a65c33f) and the views of partition run P13, with
``make top THREADS=12`` on the flow of 70f536e. The floorplan sizes the
region east of the partition column for 52 % on the top's cell area as
grown by the flow (1.43 times the synthesized area, the growth of T19),
not on the synthesized area: T19 had ended at 60.28 % in an outline sized
for 52 % at synthesis, and T22's second ECO stage did not route clean in
the slices' channel (``top_run16.rst``, section 3). The die is
304.992 × 518.4 um (T22: 293.328 × 518.4); the east region is 84.0 um wide
against 72.6 um, and the plan's outline (section 4.9) gives 84.8 um. The
top's ECO stages from ``5_3_eco_electrical`` on legalize their new and
resized cells with a site of padding on each side (2219959, 84b1cb7).

Outline report of ``2_1_floorplan``::

    cell_area              7307.875 um2
    macro_area            12052.992 um2
    die_width               304.992 um
    die_height              518.400 um
    bank_a_x                221.832 um
    stamp_x                 256.176 um
    bank_b_x                279.882 um
    output_width              6.230 um
    east_utilization         44.707 %
    east_utilization_grown     51.963 %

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
