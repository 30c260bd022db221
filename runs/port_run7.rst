==================================================
gmp_port, seventh record: the counter repair (P13)
==================================================

Run P13 took the partition from synthesis to GDS on the RTL of a65c33f
(the counter repair of the third testbench record, ``bench_run3.rst``)
with ``make port THREADS=8``, on the flow of fa48d86 as P12. It replaces
P12, whose RTL (0758335) left the counters' ``pclk`` copy at its value from
before a reset.

1 Stages
========

Stage figures (func, ps), from the stage summaries and the flow's own
extraction in ``5_3_eco``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS
     - Hold SS / FF
   * - ``5_1_grt``
     - 45,754
     - +10.5
     - +30.2 / +7.5
   * - ``5_2_route`` (estimate)
     - 45,754
     - +144.8
     - -20.0 / -20.9
   * - ``5_3_eco`` (extracted)
     - 46,113
     - +12.8
     - +29.8 / +8.0
   * - ``5_4_eco_shift`` (shift)
     - 46,113
     - +1,546.0
     - +0.4 / +3.3

The synthesized netlist has 38,743 cells (sign-off's count) and 9,555
flops, three more than P12: the clear and its two synchronizer stages.

2 Sign-off
==========

``signoff run signoff/gmp_port.toml -j 3 --record --out
build/signoff_port`` (signoff 1.6d) ended::

    SIGNOFF PASS gmp_port: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

A first attempt failed crossings on the new clear (``hold_clear`` to its
synchronizer, no entry); the entry was added to the synchroniser crossing
of the counters' handshake and the run repeated from the start.

- Slack: setup +14.2 ps at SS (``wd_ready`` into the FIFO's output
  register), hold +2.1 ps (shift at SS, ``scan_in[2]``), func hold +29.8,
  +16.8 and +7.7 ps at SS, TT and FF.
- gatesim passed every run on the synthesized and the final netlist from
  seeds 1, 2 and 3 and from all ones, test=latency and test=apb among them;
  on P12 those had failed (``port_run6.rst``).
- Cell area 7,375.5 um2, wire 275,130 um, power 17.32 mW (TT, workload
  with its own clocks), IR drop 0.35 % (VDD) and 0.37 % (VSS).
- Coverage 99.42 % of lines and 98.75 % of branches; mutants 29 of 30 and
  17 of 20. Survivors: ``byte_pack.sv:437`` (bit 0 of the tributary size in
  the first chunk's lane rows), ``byte_pack.sv:189`` and ``:82`` (as in
  earlier draws) and ``port_regs.sv:97`` (the counters' stop at 0xFFFF
  taken away, which the bench cannot reach within its time). ``make
  counter-visibility`` now also counts 65,540 events in ``port_regs`` and
  ``ingress_regs`` alone and fails on the ``port_regs.sv:97`` mutant and on
  its twin in ``ingress_regs`` (written by hand: FIFO_DROPS and RING_DROPS_0
  read 4 for 0xFFFF); the bench's draw does not see that check. The other
  three were not analysed further in this run.
- The figures were written to ``runs/signoff.csv`` (``--record``), among
  them 19 exceptions, 761 excepted endpoints and a largest max-delay of
  11.93 ns.

3 Measurements
==============

``make port-reports`` (run with ``-o build/gmp_port/6_final.odb`` beside
the top's run) ended in its FAIL on the flops, the chains and the ``lclk``
tree, as on P10 and P12.

.. list-table::
   :header-rows: 1

   * - Measurement
     - P13
     - Target
   * - Flops
     - 9,555
     - 8,000
   * - Longest chain
     - 2,389
     - 2,000
   * - Utilization
     - 59.45 %
     - 58 %
   * - Hold buffers
     - 2,532, 3.49 % of cell area
     - 8 %
   * - Hold, func / shift (``hold_report.tcl``)
     - +29.8 / +17.5 / +7.6, +2.2 / +3.7 / +3.4 ps at SS / TT / FF
     - 0
   * - ``lclk`` insertion and spread at SS
     - 337.1 to 458.0 ps, 121.0 ps
     - 350 ps, 80 ps
   * - ``cclk`` and ``pclk`` at SS
     - 228.6 to 267.8 ps, 236.5 to 281.8 ps
     - -
   * - SLVT share
     - 22.5 % of cells
     - 35 %

``scripts/scan_shift_sim.py --level port`` passed: the four chains return
their pattern after exactly their length (2,389, 2,389, 2,389 and 2,388,
2,452 shift cycles). ``scripts/fourstate_sim.py --level port`` passed on
P13's synthesized netlist (five control outputs known from 80.3 ns).

4 Not run or not checked
========================

- Flat timing with the top needs the top's run T21, which had not ended
  when this record was written.
- ``TOP_TCLK_PARTITION_LATENCY`` in ``top.mk`` still holds the values
  measured with P11, which ``eco_tclk.tcl`` uses for P13 unchecked.

5 Rebuild on a new machine
==========================

The build folder was lost with the machine, and ``make port THREADS=8``
rebuilt P13 from synthesis on the RTL of a65c33f; the partition's flow and
constraints had not changed since fa48d86. Every stage summary repeated
P13's figures (for example ``5_1_grt`` 45,754 cells, setup +10.5 ps at SS,
hold +7.5 ps at FF; ``5_3_eco`` 46,113 cells, +12.8 ps, +29.8 / +8.0 ps),
and the layout picture came out byte for byte the same. The rebuild took
80 minutes from synthesis to the picture (route 21 minutes).

``signoff run signoff/gmp_port.toml -j 3 --out build/signoff_port`` (signoff
1.6d, without ``--record``) on the rebuilt partition, beside the top's run,
ended::

    SIGNOFF PASS gmp_port: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

with the record check passing against ``runs/signoff.csv`` and the same
figures as section 2: setup +14.2 ps, hold +2.1 ps, cell area 7,375.5 um2,
power 17.32 mW, the same four mutant survivors.

