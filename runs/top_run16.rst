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
   * - ``4_1_cts``
     - 59,815
     - -672.0 (-318,725)
     - -601.2 / -391.4
     - 198
   * - ``4_2_cts_repair``
     - 65,456
     - -106.6 (-24,952)
     - +17.7 / +6.9
     - 784
   * - ``4_3_cts_shift`` (shift)
     - 65,546
     - +1,224.5
     - +17.7 / +8.0
     - 250
   * - ``5_1_grt``
     - 66,662
     - -71.0 (-8,362)
     - +13.0 / +6.1
     - 1,176
   * - ``5_2_route`` (estimate)
     - 66,662
     - +110.9 (0)
     - -47.9 / -44.2
     - 1,732
   * - ``5_3_eco`` (extracted)
     - 67,202
     - -73.7 (-3,492)
     - +8.6 / +8.0
     - 1,120
   * - ``5_3_eco_electrical``
     - 67,495 (before its route)
     - -
     - -
     - stopped (section 3)

2 Paths
=======

At ``4_2_cts_repair`` (T21: -190.6 ps, TNS -71,744 ps) the core reset's
paths from ``u_crst_sync`` no longer appear among the 400 worst endpoints.
379 of them start at ``u_slice0.cell_full`` and end in
``u_cell_out.cell_data`` (worst -106.6 ps); the rest start at ``cell_q``
registers of the slices, at the partitions' ``wd_cell`` pins and at
``cell_ready``. The flow's useful-skew stage (``eco_skew.tcl``) delays the
clock of such capture registers; on T21 it planned buffers for these
endpoints and estimated them at -3 to +17 ps before its reroute.

At ``5_1_grt`` (T21: -43.1 ps, TNS -1,933 ps) the gain of the placement
is gone: 337 of the 387 failing endpoints start at ``u_slice0.cell_full``,
the others at the partitions' ``wd_cell`` pins, at ``cell_ready`` and at
the slices' queue and cell registers. The worst, -72.3 ps, is
``cell_ready`` into the enable of ``u_cell_out.u_output_gate``, a clock
gate near the root of the cclk tree: its clock arrives at 496.2 ps, 318 ps
before the 814.0 ps from which the input's external delay counts. Whether
removing the synthesis buffers leaves the top better or worse after its
ECO stages is not known yet; T21 and T22 differ in this alone.

After ``5_3_eco`` (extracted; report_checks at SS alone on the stage's
database and extraction, 400 worst endpoints, 291 of them failing) 285 of
the failing endpoints start at ``u_slice0.cell_full``: 157 end in the
output pool ``u_cell_out.g_pool`` and 130 in ``u_cell_out.cell_data``.
On the worst of them, ``cell_data[94]`` at -77.9 ps, the capture clock
arrives 134.3 ps before the launch clock (695.4 against 829.7 ps), the
select crosses the die through nine BUFx16f and BUFx12f wire and slew
buffers, and the last gate (AO21x2) drives 25.9 fF with a 150 ps slew into
the register. Three endpoints are ``cell_ready`` into the pool's and the
output's clock gates (worst -80.0 ps at ``g_pool[1].u_gate``, whose clock
arrives at 538.8 ps against the 842.6 ps from which the input's external
delay counts), and three start at ``u_port3/wd_cell``.

3 The end of the run
====================

``5_3_eco_electrical`` (repair of slew and capacitance, 17 hold buffers
made smaller, setup sizing, 103 clock buffers beside far registers and 151
scan-input branches, 424 cells new or resized, 890 nets rerouted) did not
route clean in three starts:

- On the flow of 9aceb64 the incremental route stopped in its third pass
  with DRT-1231 (no access point) at ``u_slice0.g_queue[0].entry_q[1]/SI``,
  on a net that the stage had not touched (driver ``hold6483``, placement
  unchanged). The route of every signal net that followed held at 101
  violations from its 7th pass to its 64th, and the second route of the
  nets that the report named left 103, which stopped the stage.
- With the new cells legalized with a site of padding on each side
  (2219959) the route stopped with DRT-1231 at the same pin; the stage's
  handler then found no pin name in the router's error.
- With the pin read from the stage's log and the wires of its cell's five
  nets destroyed (84b1cb7) the route went on, and held at 96
  violations from its 4th pass to its 64th. The second route of the 72
  nets that the report named was stopped by hand in its first pass, when
  the run was replaced.

The violations lay in the slices' logic between bank A and bank B (x 240
to 270 um on a die 293.3 um wide), along the whole height: M2 end-of-line
keep-outs (33), shorts (14) and spacing on M2 and M3, and cut spacing on
V3 to V6. 14 of the 96 lay within 0.5 um of a cell that the stage had
added or changed. T21, on the same flow before 9aceb64, routed the same
stage clean (964 nets, 0 violations in its 4th pass) at the same 84 % of
its rows taken. T22 ends here; run T23 (``top_run17.rst``) takes the top
from its floorplan again in a wider outline.
