====================================================
gmp_ingress, fifth record: run T10 on P10's views
====================================================

Run T10 took the top from synthesis to GDS on the views of run P10 (section
5 of the partition's fifth record), with ``make top THREADS=8`` in the
project's build folder. Its flow differs from T9's in five ways:

- the stamp RAMs have M5 straps of their own at 1.2 um (bfd48bc),
- placement buffers ``test_mode`` and every output port (ca3fc3d),
- the shift pass repairs the top's data ports too, and after the ECO it
  leaves the nets near a setup miss alone and mends only hold below zero
  (acdce6c, 6f81892 and 8537da6),
- ``scan_en`` gets direct feeds to the partitions like ``tclk`` (3d05fed),
- the partitions' ``tclk`` pins are balanced to the ``tclk`` latency of the
  partition's shift view.

Its first sign-off led to a scripted ECO on the routed database (94a3910),
and the run of record is T10 with that stage, called T10b below.

1 Stages
========

The stages, with slack in ps from each stage's own estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Time
   * - 3_place
     - -14.5
     - +32.3
     - not timed
     - 352 s
   * - 4_1_cts
     - -705.5
     - -772.2
     - -490.9
     - 227 s
   * - 4_2_cts_repair
     - -30.9
     - +18.3
     - -9.1
     - 718 s
   * - 4_3_cts_shift (shift)
     - +1,439.0
     - +11.0
     - +8.0
     - 141 s
   * - 5_1_grt
     - -0.7
     - +19.9
     - +7.8
     - 382 s
   * - 5_3_eco (extracted)
     - +0.2
     - +8.9
     - +6.7
     - 881 s
   * - 5_3_eco_electrical (T10b)
     - +2.9
     - +16.7
     - +8.0
     - 617 s
   * - 5_4_eco_shift (shift)
     - +501.6
     - +8.7
     - +2.0
     - 440 s

Global route had no overflow (870,057 um). The router's passes left 14,210,
1,410, 638, 5 and 0 violations in 12.0 minutes. The ECO repaired slew and
load, met setup, added hold buffers and rerouted 2,161 nets; the incremental
route stopped on a pin without access (DRT-1231), so every signal net was
routed again, to no violation.

The shift stage fed each partition's ``tclk`` and ``scan_en`` pin from the
port (34 and 31 repeaters) and put 24 buffers ahead of the ``tclk`` pins.
The partition's shift view gives 598.3 ps behind the ``tclk`` pin at SS, and
the pins of u_port0 to u_port2 stood up to 82 ps later than their targets,
which a chain cannot correct::

    shift_balance: round 5 u_port0 tclk 531.5 cclk 877.3 pclk 755.0 target 449.0 ps
    shift_balance: round 5 u_port7 tclk 453.2 cclk 861.8 pclk 758.4 target 442.9 ps

2 First sign-off (T10)
======================

``signoff run signoff/gmp_ingress.toml --record`` on T10 passed lock,
placement, size, grid, structure, design, crossings, equiv, coverage,
parasitics, corners, power, lvs, bench (25 of 25), macros, routing,
exceptions, constrained, sdc and rtl. The static drop and the gate-level
simulation passed and failed only on their rows in ``signoff/pending``,
which were removed. It found:

- electrical: 37 pins over the 320 ps slew limit at SS, the worst the clock
  muxes' select input (0.90 ns) and their test-clock input (0.68 ns), whose
  inverter and AND gate stand by the north pins 255 um from the muxes, and
  31 routed nets up to 33 ps over,
- clocks: one flop of u_ingress_regs at 75.8 ps of clock slew at TT against
  60 ps, at the end of a leaf net stretched over 122 um,
- slack: setup -19.5 ps at SS on 8 paths from ``u_slice5.cell_full`` into
  ``u_cell_out``'s pool, and the line ports' hold (-244.5 ps at SS), which
  sign-off at the top counts from the clock port (``signoff/pending``).

The run was stopped during drc, when T10b was ready.

3 ECO on the routed database (T10b)
===================================

The stage ``5_3_eco_electrical`` (flow/gmp_ingress/eco_electrical.tcl)
repairs slew and load with ``test_mode``'s case lifted and a 15% margin,
buffers registers more than 60 um from their clock buffer, sizes setup
paths with 25 ps to spare, and repairs hold. On T10 it put 209 buffers on
118 nets, resized 72 cells (32 of them a Vt swap), buffered 4 clock nets and
added 128 hold buffers. The setup repair did not reach its margin
(RSZ-0062). 749 nets were rerouted to no violation, and the shift pass after
it put in buffers for 14 endpoints.

4 Sign-off of T10b
==================

``signoff run signoff/gmp_ingress.toml --record -j 6`` on T10b with P10's
views ended::

    PASS  drc          3 of 3 items passed, 2765 s
    SIGNOFF FAIL gmp_ingress (not signed off): 25 passed; failed: clocks,
        electrical, levels; open: slack

It passed lock, placement, size, structure, grid, design, crossings,
parasitics, corners, routing, equiv, lvs, power (304.8 mW), bench (25 of 25),
coverage (99.56 % of lines, 99.07 % of branches), ir, rtl, macros,
exceptions, constrained, sdc, gatesim (24 of 24, every random start), mutants
(27 of 30 and 19 of 20), goals and drc (on 312 of 1,560 windows, as the
command draws them), and wrote its figures to ``runs/signoff.csv``.

- electrical and levels failed only on their rows of ``signoff/pending``,
  under which nothing failed any more: the ECO cleared every slew miss, and
  the partition's own run (P10) now passes. The rows were removed.
- clocks failed on port skew: ``u_cell_out.pool_read_q`` sees ``cclk``
  67.2 ps after the mean of the 493 port registers at SS (51.4 ps at TT)
  against 50 ps. The ECO had given it a clock buffer of its own, because it
  stood more than 60 um from its leaf buffer, and T10 before the ECO passed
  this item. The clock slew at TT that T10 failed now passes.
- slack is OPEN on two listed items: setup -31.6 ps at SS from
  ``cell_ready`` into ``u_cell_out.pool_count_q[1]`` (9 endpoints, the
  flow's own timing +2.9 ps), and hold at the line ports (-244.5 ps at SS),
  which the command counts from the clock port (a fault of the command,
  listed with flat timing standing in). Hold in mode shift at the top is
  met, the APB outputs included (T9: -81.7 ps).

5 Measurements
==============

The project's own measurements on the final database of T10b, against T9:

.. list-table::
   :header-rows: 1

   * - Measurement
     - T9
     - T10b
     - Target
   * - Utilization east of the partitions (``utilization.tcl``)
     - 59.44 %
     - 59.79 %
     - 52 %
   * - Hold buffers (``hold_report.tcl``)
     - 7.22 % (7,074 cells)
     - 7.68 % (7,619 cells)
     - under 10 %
   * - Hold in func at SS, TT, FF
     - +13.1, +12.6, +5.4 ps
     - +10.5, +14.9, +2.3 ps
     - 0 or more
   * - Hold in shift at SS, TT, FF
     - -79.8, -66.2, -57.8 ps
     - +10.5, +14.9, +2.1 ps
     - 0 or more
   * - SLVT share of the final netlist
     - 18.0 %
     - 17.9 %
     - at most 35 %
   * - Flops, longest chain
     - 11,696, 1,950
     - 11,696, 1,950
     - 12,000, 2,000
   * - Scan shift simulation, 38 chains
     - pass
     - pass on T10 and T10b, each chain exactly its length
     - pass
   * - Four-state reset simulation
     - pass
     - pass, 4 control outputs known from 80.3 ns
     - pass

6 Flat timing
=============

``scripts/flat_timing.tcl`` (3b41a80) on T10b and P10, one sta session per
mode and corner, with every partition's SPEF read into one set (5,565
drivers left unannotated, all of them the tree's dummy loads) and the top's
data ports counted from the flat mean arrival, took 8.9 minutes and ended
FAIL::

    mode   corner   check        wns ps         tns ps  endpoints
    func   slow     setup         -17.9          -80.1          8
    func   slow     hold           10.5            0.0          0
    shift  slow     setup         531.8            0.0          0
    shift  slow     hold         -105.6        -9352.2        340
    func   typical  hold            3.1            0.0          0
    shift  typical  hold          -99.2       -27170.2       1024
    func   fast     hold           -6.7         -138.4         51
    shift  fast     hold          -94.2       -69386.7       2204

The line ports, which sign-off at the top counts from the clock port, pass
against the partitions' flops: hold +82.1, +47.6 and +26.7 ps at SS, TT and
FF, setup +149.2 ps at SS. The worst functional hold at FF runs from a
partition's word register into a slice's bank register. In shift the worst
paths are the line ports of u_port0, whose trees see ``tclk`` at 1,151.3 ps
against a mean of 1,049.0 ps, and paths from the top into the partitions.

The clock trees through the hierarchy at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Early, late (ps)
     - Spread (ps)
     - Limit
   * - cclk
     - 691.3, 961.4
     - 270.1
     - 595 ps, 100 ps
   * - cclk SRAM pins (reported apart)
     - 641.4, 805.6
     - 164.2
     - lead over their launch registers
   * - pclk
     - 547.1, 732.0
     - 184.9
     - 595 ps, 100 ps
   * - lclk0 to lclk7
     - 333.4 to 334.1, 446.4 to 447.1
     - 113.0
     - 350 ps, 80 ps
   * - tclk, mean of the ten trees
     - 984.2, 1,151.3
     - 167.1
     - 100 ps

At FF the SRAM pins see ``cclk`` between 386.1 and 487.7 ps. The flat
figures of run T9 in the fourth record were read with parasitics on u_port7
alone, because each ``read_spef -corner`` replaced the one before, and are
void.

7 Not run or not checked
========================

The first sign-off of T10 was stopped during drc. The sign-off of T10b was
not run again after the two stale rows of ``signoff/pending`` were removed;
a run of electrical and levels alone (``--only electrical,levels`` with its
own folder) passed both (electrical 13 of 13, levels 1 of 1). The ECO's clock buffer on the port register
``u_cell_out.pool_read_q`` was not undone, and the faster feeds that the
shift balance of u_port0 to u_port2 needs were not built. The die outline of
the plan (section 4.9) was derived and not applied.
