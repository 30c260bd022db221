==============================================
gmp_ingress, runs T4 and T5 on the current RTL
==============================================

Runs T4 and T5 took the top from the RTL after the second reading of the
plan, with the partition as eight instances of the early views of
``build/gmp_port/early`` (written from the global-route database of an
earlier partition run on the same RTL). Their figures are estimates until
the partition's final views replace those views.

1 Run T4: whole slices kept in synthesis
========================================

Run T3 had shown one ``wd_ready`` register, merged by flat synthesis from
the eight equal ones, driving all eight partitions. T4 first kept each
``ring_slice`` a module of its own (``keep_hierarchy``) and flattened the
netlist after synthesis. The slices' registers stayed apart, but the top
grew from 41,562 to 46,752 cells, and after the tree the worst path ran
from one slice through the cell-output arbiter to another (-197.5 ps at SS
before repair), with no optimisation across the slices' edges. Repair after
the tree stalled at -187 ps and the run was stopped.

T4 also showed the cost of the input buffers that every port has had since
dd0e150. The top had rows only east of bank A, so each line port's buffer
stood 240 um from its pin and 240 um from the partition pin it feeds::

     1   49.2  369.9  285.4  655.4 ^ line0_mfs (in)
     1   58.0   51.2   44.9  700.3 ^ input55/Y (BUFx12f_ASAP7_75t_SL)
               657.8  217.5  917.8 ^ u_port0/line_mfs (gmp_port)
                              -254.8   slack (VIOLATED)

2 Run T5: one kept register and a port strip
============================================

T5 (commits 0d9bc8a and 037a944) keeps only the ready register apart, in
``kept_flop``, so the rest of the top is synthesized flat as before: 41,930
cells and 11,696 flops. A strip of rows 4.32 um wide runs west of the
partition column for the line ports' buffers, with a soft blockage that
keeps other logic out during global placement. The die is 299.4 x 501.1 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Std cells
     - Setup SS
     - Hold SS
     - Hold FF
   * - 3_place
     - 57,066
     - -14.1
     - +30.4
     - not timed
   * - 4_1_cts
     - 60,797
     - -590.0
     - -680.0
     - -435.8
   * - 4_2_cts_repair
     - 65,794
     - -79.6
     - -13.8
     - -25.6

Setup repair after the tree (bounded at 600 iterations since 037a944) left
-79.6 ps at SS with a TNS of -28.0 ns, and hold repair left two endpoints
(-13.8 ps at SS, -25.6 ps at FF). Each slice's ``wd_ready`` now comes from
its own register, and no ``wd_ready`` path is among the worst. After the tree
the worst paths end in ``u_cell_out``, where the turn register that steers
the cell mux is clocked 174 ps after the output register behind it::

    Startpoint: u_cell_out.turn_q[1]$_SDFFE_PN0P_
                      814.4  814.4   clock network delay (propagated)
    Endpoint: u_cell_out.cell_data[504]$_DFF_P_
                      640.2 1640.2   clock network delay (propagated)
                              -126.3   slack (VIOLATED)

``-balance_levels`` was tried on the tree and is obsolete in this
OpenROAD (CTS-0132); the tree came out identical.

The top's cclk flops see the edge 730 ps after the pin at SS on average
(``reports/4_1_cts_balance.rpt``), balanced to the partitions' flops at 694
to 761 ps; the specification allows 595 ps through the hierarchy.

3 Run T5 at global route, and run T6 on the final views
=======================================================

T5 reached global route with no overflow (23% of capacity, 861,039 um of
wire). Setup repair on the routed estimates read -144.8 ps at SS on the
same u_cell_out paths and hold repair stood at -13.4 ps (``u_port7/pwdata``)
when the run was stopped for T6.

T6 started the top again on the partition's final views of run P4, whose
outline is 211.2 x 60.5 um against 216.0 x 58.3 um in the early views. The
floorplan gave a die of 292.0 x 518.4 um. The power grid stage then failed
its connectivity check (PSM-0069) on VDD and VSS: the M1 rails east of the
partition column and the partitions' supply pins read unconnected. A
scratch session showed pdngen drawing, in those places, the M2 to M5 via
stacks, the M5 and M6 straps, their vias and the M7 pins; removing the
memory or the partition macro grids changed nothing. The check's error
file lists 1,944 of the 2,896 VDD rail shapes on M1 as unconnected, with
the M2 rails, 6,112 M3 pieces of the via stacks and all eight partitions,
but no M5 or M6 strap, so the break lies between the M5 straps and the
rails although the stacks are drawn. The cause is open, and ``make top``
stops at ``2_2_pdn`` with the current partition.

4 Not run
=========

Detailed route, GDS and sign-off of the top, flat timing and the scan shift
simulation of the top did not run.
