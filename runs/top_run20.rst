=====================================================================
gmp_ingress, twentieth record: past the second ECO stage (T26)
=====================================================================

On the flow of 133dc94 the top stopped in ``5_3_eco_electrical``, whose
second route left 204 violations, so ``make signoff`` from a clean
checkout ended there (exit 2) with no layout and no sign-off of the top.
From 493daf4 on, a route that leaves violations no longer stops its
stage: ``count_route_violations`` (``design.tcl``) keeps the count in the
stage's summary (``route_violations``) and the stage writes its database,
which sign-off's ``routing`` and ``drc`` checks judge at the end.

The build folder was empty on the machine of 2026-12-26. Partition run
P13 was rebuilt on 493daf4 with ``make port THREADS=8`` in 50 minutes and
repeated every figure of P13 (``5_2_route`` 0 violations, ``5_3_eco``
+12.8 ps, hold +29.8 / +8.0 ps); ``signoff run signoff/gmp_port.toml``
on it ended ``SIGNOFF PASS gmp_port: 27 passed``, the record check
included. Run T26 then took the top from its floorplan with ``make
THREADS=12`` (to ``5_3_eco``, then ``make top THREADS=12``) on the RTL of
a65c33f (42,442 cells, 11,711 flops after synthesis, as T25) and P13's
views. Up to ``5_3_eco`` every figure equals T25's (``top_run19.rst``).

1 Stages
========

Stage figures in ps from the stage summaries (the flow's extraction from
``5_3_eco`` on; ``shift`` rows in mode shift). Route is the router's count
of violations at the stage's end, a dash where the stage did not route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (TNS)
     - Hold SS / FF
     - Route
     - Seconds
   * - ``5_2_route``
     - 66,464
     - +61.5 (estimate)
     - -125.4 / -86.8 (estimate)
     - 0
     - 732
   * - ``5_3_eco``
     - 67,035
     - -82.0 (-10,693)
     - +8.4 / +8.0
     - 0
     - 739
   * - ``5_3_eco_electrical``
     - 67,399
     - -74.9 (-10,087)
     - -6.7 / -26.8
     - 204
     - 1,423
   * - ``5_4_shift_pass`` (shift)
     - 67,437
     - +480.1
     - +6.6 / -0.5
     - 0
     - 433
   * - ``5_4_eco_shift`` (shift)
     - 67,437
     - +480.1
     - -111.5 / -71.5
     - -
     - 24
   * - ``5_5_eco_skew``
     - 68,568
     - -109.5 (-4,100)
     - -40.8 / -23.2
     - 0
     - 510
   * - ``5_5_shift_pass`` (shift)
     - 68,783
     - +471.6
     - -9.9 / -17.2
     - 0
     - 486
   * - ``5_6_eco_hold``
     - 68,920
     - -430.4 (-15,391)
     - -9.9 / -17.2
     - 0
     - 430
   * - ``5_7_eco_scan_hold`` (shift)
     - 68,923
     - +471.3
     - -111.5 / -71.6
     - 0
     - 411

2 Setup after the first ECO stages
==================================

``5_5_eco_skew`` delayed the clocks of 477 registers and clock gates and
left -109.6 ps at SS after extraction (TNS from -10,087 to -4,100 ps). On
the database of ``5_5_shift_pass`` the next stage read -430.9 ps at SS,
extracted, into ``u_cell_out``'s pool (``g_pool[0].entry_q[289]``) and
output register (``cell_data[289]``, -371.8 ps); ``5_8_eco_corners``
found chains of hold buffers on that path (``hold11856`` to ``hold11859``,
HB4xp67) and began to size them down one at a time. The shift passes
leave alone only the nets listed by ``eco.tcl`` and
``eco_electrical.tcl``, and ``eco_skew.tcl`` writes no such list; which
stage put those buffers in was not read.

3 The 204 violations of ``5_3_eco_electrical``
==============================================

The stage repeated T25's changes (452 cells resized or added, 915 nets
rerouted). Its first route had 5,885 violations after the first pass and
210 after the second, then stopped on DRT-1231 at
``u_slice2.g_word[1].word_q[54]/SI``; the route after clearing that
cell's five nets held at 204 from its fifth pass to its last (65th), and the
route of the 128 nets that the report names came back with the same 204
(the two reports are identical): 70 cut spacing markers on V5 and V6
(and 14 on V3 and V4) along single long nets, and shorts, spacing and
end-of-line keep-outs on M2 and M3, all at x 220 to 290 um. The stage
then wrote its database, as the flow now does.

That database does not hold what the router marked:

- ``net1088`` (a wire buffer's net of this stage, 10 markers on V5 at
  x 228.79 um, y 402 to 442 um, over ``u_slice6.u_bank_a``) runs in the
  database as one M5 wire at x 228.828 um from y 402.96 to 442.91 um with
  no cut between its ends; the only wires within 0.4 um of the marker at
  y 409.6 um are six other M5 wires and two M6 wires, without a cut.
- ``5_4_shift_pass`` read the database in a new session, rerouted 76 nets
  and ended with 29 violations after its first pass and 0 after its
  second; every later stage of the run ended at 0.
- ``signoff run`` with ``--only routing`` on a copy of the top's
  configuration that names ``5_3_eco_electrical.odb`` as the database
  passed 5 of 5 items (the router's checker afresh, opens, shorts, wires
  inside the die): ``router_violations`` 0. The same check on
  ``5_7_eco_scan_hold.odb`` passed as well (0, 716,486 um of signal wire).
- ``drt::check_drc`` alone, in a new session, marked 219 places on that
  database and 215 on ``5_3_eco``'s (whose route ended at 0), 204 of them
  the same; none is a cut spacing marker or a short. The sign-off
  command's notes say that a bare ``drt::check_drc`` reports false
  markers at its tiles' edges.

So T25 and T22 stopped on markers that the router raised in the stage's
own session and that neither the next stage's router nor sign-off's
checker finds in the database. Why the router marks them there was not
found.

4 Not run
=========

The stages from ``5_8_eco_corners`` on, the capture, line-input and
flat-hold tables, ``6_final``, the GDS, flat timing, the project's
measurements of the top and the top's sign-off did not run to their end
in this session, so the 'tool:' row of the line ports was not tried
again. ``5_8_eco_corners`` listed 326 endpoints under its setup target at
SS; 80 minutes after it began it was still sizing cells on the first of
them (``u_cell_out.g_pool[0].entry_q[289]``, -430.9 to -130.1 ps so far,
hold-buffer chains made smaller and clock buffers of ``cclk_int_regs``
swapped to SLVT) when this record was written.
