===================================================================
gmp_ingress, nineteenth record: T24 repeated on a new machine (T25)
===================================================================

The build folder was lost with the machine. Partition run P13 was rebuilt
first and repeated every figure (``port_run7.rst``, section 5). Run T25
then took the top from its floorplan with ``make top THREADS=12`` on the
flow of 12c470d: the flow of T24 (a16e4a2, ``top_run18.rst``) with one
comment of ``floorplan.tcl`` corrected, the RTL of a65c33f synthesized
again (42,442 cells and 11,711 flops in the synthesized netlist) and P13's
views. Up to ``3_place`` every figure equals T24's.

1 Stages
========

Stage figures in ps (func; estimated parasitics before ``5_3_eco``, the
flow's extraction from it on), from the stage summaries:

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
     - 1,037
   * - ``4_1_cts``
     - 59,893
     - -642.7 (-346,060)
     - -608.4 / -400.8
     - 283
   * - ``4_2_cts_repair``
     - 65,190
     - -100.0 (-18,430)
     - +18.6 / +6.6
     - 1,105
   * - ``4_3_cts_shift`` (shift)
     - 65,279
     - +1,351.5
     - +18.6 / +8.0
     - 301
   * - ``5_1_grt``
     - 66,464
     - -104.5 (-21,107)
     - +22.3 / +7.9
     - 1,469
   * - ``5_2_route``
     - 66,464
     - 0 violations
     - -
     - 1,536
   * - ``5_3_eco`` (extracted)
     - 67,035
     - -82.0 (-10,693)
     - +8.4 / +8.0
     - 1,473

Global route had no overflow (M2 27 %, M3 38 %, M5 31 % of their
resources). T22 read -106.6 ps after ``4_2_cts_repair``, -71.0 ps at global
route and -73.7 ps (TNS -3,492 ps) after ``5_3_eco``.

2 Paths after ``5_3_eco``
=========================

A report of every failing endpoint at SS on the extracted ``5_3_eco``
(one endpoint a path, grouped by start and end register) gives:

- 585 endpoints from ``u_slice0.cell_full`` into ``u_cell_out``'s output
  register ``cell_data`` (245, worst -97.8 ps) and pool ``entry_q`` (340,
  -77.9 ps);
- from the ``cell_ready`` input into the pool's and the output register's
  clock gates (-99.1 and -82.6 ps) and into ``pool_count_q``,
  ``cell_valid`` and ``pool_read_q`` (-68.9 to -23.7 ps);
- a few paths from the slices' ``queue_head_q`` and a few more from
  ``cell_full`` into other slices (-24.0 to -1.0 ps).

The worst ``cell_full`` path: the launch clock reaches
``u_slice0.cell_full`` at 835.6 ps, through the register tree's 12 delay
buffers that the tree builder put at the register tree's root
(``delaybuf_178`` to ``189``, 240 ps); the capture clock reaches ``cell_data[92]`` at 694.9 ps, from the
macro side of the tree through ``u_cell_out.u_output_gate``, which carries no
such delay. The 140.7 ps between them (28.4 ps of reconvergence pessimism given
back) come on top of the data path's 892.8 ps (about 150 ps of wire buffers
from the slice to the output column, 215 ps of the flop's fanout tree to
the 585 endpoints) over the period. ``cts.tcl`` compares each gate's
registers with the mean of the ungated registers (745.9 ps at placement),
against which the output gate's registers lay within its 40 ps limit; the
launch register itself lies 90 ps after that mean.

3 Second ECO stage
==================

``5_3_eco_electrical`` resized or added 452 cells (hold buffers near setup
misses made smaller, 115 clock nets with registers over 60 um from their
buffer, 176 scan inputs buffered apart), legalized them with a site clear
on each side (``eco_route.tcl``) and rerouted 915 nets. The first detailed
route stopped on DRT-1231 at ``u_slice2.g_word[1].word_q[54]/SI``; with
that cell's 5 nets cleared, the second held at 204 violations from about
its 30th pass to its 64th. Of the 204, 70 are cut spacing on V5 and V6,
repeated every 7 to 8 um along single long nets (clock nets of the slices'
gated trees, long wire buffers' nets), and the rest shorts, spacing and
end-of-line keep-outs on M2 and M3, spread over the whole height east of
the partitions (x 220 to 290 um). The stage then routed again the 128 nets
that the report names.

That route came back with the same 204 violations in the same places, and
the stage stopped (``the second route left 204 violations``), as T22's
had in the same stage; the run ends there and no database of the stage
was written. In the final report 130 nets are named: VSS and VDD in 26 of
the violations, 19 clock nets, and in each of the cut spacing violations
on V5 and V6 only one net (net1088, net11420, net4296 and the like), that
is, cuts of one net too close to each other or to a cut that the report
does not name. Of the 130 nets, 16 are new in the stage (seven ``scan_branch`` and five
``clock_far`` nets of its buffers, four repair nets); the other 114 stand
in the database of ``5_3_eco``, among them 17 gated clock nets of the
slices' word registers. Why the router rebuilds the same violations on
nets whose wires were destroyed was not found in this run.

The picture ``gmp_ingress_t25_5_3_eco.png`` is ``picture.tcl`` on the
database of ``5_3_eco`` (routed, before this stage), scaled to 900 pixels
wide.

4 Not run
=========

The stages from ``5_4_shift_pass`` on, the GDS, flat timing, the
project's measurements of the top and the top's sign-off did not run, so
the 'tool:' row of the line ports could not be tried again.
``scripts/fourstate_sim.py`` ran on both synthesized netlists of a65c33f
(section 5). The flow's useful-skew stage, which would act on the paths of
section 2, has not run on this layout; whether four buffers on the capture
side can close 98 ps is not known, and advancing the one launch register
(``u_slice0.cell_full``) was not tried.

5 Four-state reset
==================

``python3 scripts/fourstate_sim.py`` on T25's synthesized netlist with
P13's (RTL of a65c33f) ended ``fourstate_sim: PASS top gmp_ingress: 4
control outputs known from reset release (80.3 ns) to 1200 ns``.

