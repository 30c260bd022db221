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
   * - ``3_place``
     - 56,618
     - -89.0 (-53,670)
     - +24.9 / -
     - 974
   * - ``4_1_cts``
     - 60,499
     - -664.8 (-522,153)
     - -623.7 / -396.6
     - 304
   * - ``4_2_cts_repair``
     - 65,357
     - -232.8 (-107,379)
     - +16.2 / +7.0
     - 1,377
   * - ``4_3_cts_shift`` (shift)
     - 65,454
     - +1,133.0
     - +16.2 / +8.0
     - 161
   * - ``5_1_grt`` (repair's own figure, stopped)
     - -
     - -193.6 (-69,211), 1,841 endpoints
     - -
     - -

T22 read -23.2 ps (TNS -564 ps) after placement and -106.6 ps (TNS
-24,952 ps) after the tree's repair; the placer's density followed the
free area down from 0.307 to 0.263.

2 Paths
=======

After placement (report_checks at SS on the stage's database with
placement parasitics, 1,768 failing endpoints), the failing paths start
at ``u_slice0.cell_full`` (681 endpoints), at the partitions' ``wd_cell``
and ``wd_trib`` pins (about 820, most from ``u_port6``, ``u_port2`` and
``u_port4``) and at the core reset's synchronizer ``u_crst_sync`` (203,
worst -89.0 ps into ``u_port7/crst_n``).

After ``4_2_cts_repair`` (1,571 failing endpoints): ``u_slice0.cell_full``
into the output pool and cell register (1,162 endpoints, worst -160.3 ps),
``u_crst_sync`` (153, worst -232.8 ps into ``u_port7/crst_n``, -190.3 and
-184.1 ps into ``u_port6`` and ``u_port5``) and ``u_port2/wd_trib`` (130).
The synchronizer sits beside the ``crst_n`` port on the north edge, as in
T22, and repair built its net to the partitions as a chain of 15 BUFx16f
and one inverter (about 650 ps), against the partition's 146.8 ps of setup
at the pin and a partition clock pin 367 ps ahead of the synchronizer's
clock. In T22 the same synchronizer, also on the north edge, met these
pins after repair.

3 The end of the run
====================

Global routing had no overflow (19.9 % of the resources used), and its
setup repair ended at -193.6 ps at SS (TNS -69,211 ps, 1,841 endpoints,
worst ``u_port7/crst_n``) against T22's -71.0 ps, so the run was stopped
in the stage's hold repair. With the paths of every family failing more
widely than in T22, the wider outline was taken back (29a2f3c), and
``top_utilization`` stays open. Run T24 (``top_run18.rst``) keeps T22's
outline and holds the core reset's synchronizer at mid-height.
