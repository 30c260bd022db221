==============================================
gmp_port, sixth record: the repaired RTL (P12)
==============================================

Run P12 took the partition from synthesis to GDS on the RTL of 0758335
(the repairs of the second testbench record) with ``make port THREADS=8``
on a new machine, on the flow of fa48d86.

1 Cause and change
==================

The first attempt on the flow of 0758335 stopped in ``5_3_eco``. The
routed database missed the slew limit on 21 nets of the slot map's
registers (427 ps at SS against 320 ps), the ECO put 28 buffers on them,
and two detailed routes left 32 violations beside them (16 cut spacing on
V5, shorts and end-of-line on M2 and M3)::

    Error: eco.tcl, 39 5_3_eco: the second route left 32 violations

Global route now repairs with 30 % slew and 20 % load margin (fa48d86).
That repair buffered 51 nets with 98 buffers, and the routed ECO found no
slew or load violation and changed nothing::

    eco: routed setup slack 15.53 ps, hold slack 2.27 ps, 0 slew and load violations

2 Stages
========

The table lists the stage figures of the run (func at SS unless noted).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup, ps
     - Hold, ps
   * - ``4_2_cts_repair``
     - -
     - +9.9
     - +7.9 (FF)
   * - ``5_3_eco`` (extracted)
     - 45,017
     - +15.5
     - +2.3 (FF)
   * - ``5_4_eco_shift`` (shift)
     - 45,017
     - +1,495.8
     - +4.1 / +2.3 (SS / FF)

The synthesized netlist has 38,392 cells and 9,552 flops (9,593 on
acdce6c).

3 Sign-off
==========

``signoff run signoff/gmp_port.toml -j 3 --out build/signoff_port`` (signoff
1.6d, without ``--record``) ended::

    SIGNOFF FAIL gmp_port (not signed off): 25 passed; failed: gatesim, record

Setup slack is +17.8 ps at SS and hold +3.0 ps at FF in both modes, with
7,251.7 um2 of cells, 264,070 um of wire, 16.63 mW and 0.33 % of IR drop.
Crossings, slack, clocks, sdc, constrained, exceptions, equiv, lvs, drc,
routing and mutants (30 of 30, 17 of 20) passed.

- record failed on the exception counts, which the new reset constraints
  changed (19 exceptions against 21 recorded, 727 excepted endpoints
  against 731, largest max-delay 11.93 ns against 15.93). A run with
  ``--record`` has not been made.
- gatesim failed test=apb from random starts and from all ones::

      ERROR  APB read 804 = 0000fa94, expected 00000000

  The run read CELL_COUNT 4 ``pclk`` cycles after the resets, before the
  snapshot can reach ``pclk`` (interface specification, section 7.4). The
  testbench now waits 40 ``pclk`` cycles after the resets. With that
  testbench, ``--only gatesim`` passed test=apb and failed test=latency from
  seeds 1 and 2 on both netlists::

      [60000] %Error: ingress_regs.sv:236: Assertion failed in
      gmp_ingress_tb.dut.u_ingress_regs.g_hold_check[0].hold_stable_at_capture

  The RTL fails the same way when Verilator fills its variables at random
  (``+verilator+rand+reset+2``, seeds 1 and 2), so the netlists are not the
  cause. A debug copy of ``ingress_regs`` (not kept) showed ``hold_ack_q``
  still at a random 1 against a synchronized request of 0 at the failing
  edge, so ``pclk`` captured the snapshot at the same edge as the source's
  first load after the resets. That is inside the window in which the
  interface specification leaves a counter's value open after power-up
  (section 7.3), but the assertion is armed by then. Whether the design must
  hold off such a capture, or the assertion arm later, is not decided, and
  the failure stays open as a miss.

4 Measurements
==============

``make port-reports`` gave the figures below. The flop budget, the chain
lengths and the ``lclk`` tree miss their targets, as on P10.

.. list-table::
   :header-rows: 1

   * - Measurement
     - P12
     - Target
   * - Flops
     - 9,552
     - 8,000
   * - Longest chain
     - 2,388
     - 2,000
   * - Utilization
     - 58.94 %
     - -
   * - Hold buffers
     - 1,810, 2.53 % of cell area
     - 8 %
   * - ``lclk`` insertion and spread at SS
     - 343.2 to 452.9 ps, 109.7 ps
     - 350 ps, 80 ps
   * - ``cclk`` and ``pclk`` at SS
     - 212.7 to 253.3 ps, 258.0 to 298.8 ps
     - -
   * - SLVT share
     - 18.1 %
     - -

5 Not run or not checked
========================

- The top's run T20 on these views was started and had not finished when
  this record was written, so nothing here was timed flat.
- ``TOP_TCLK_PARTITION_LATENCY`` in ``top.mk`` still holds the values
  measured with P11, which ``eco_tclk.tcl`` uses for P12 unchecked.
- Sign-off with ``--record`` and the scan shift simulation were not run.
