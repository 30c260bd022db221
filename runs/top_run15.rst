=====================================================
gmp_ingress, fifteenth record: the repaired RTL (T21)
=====================================================

Run T21 takes the top from synthesis on the RTL of a65c33f (the counter
repair of ``bench_run3.rst``, with the repairs of ``bench_run2.rst``
before it), on the views of partition run P13 (``port_run7.rst``), with
``make top THREADS=12`` on the flow of fa48d86. It replaces T20, whose RTL
(0758335) left the counters' ``pclk`` copy at its value from before a
reset, and which ended in ``5_3_eco`` with the last session.

1 Stages
========

Stage figures in ps (func; the stage summaries, which read estimated
parasitics before ``5_3_eco`` and the flow's extraction from it on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (TNS)
     - Hold SS / FF
     - Seconds
   * - ``1_synth``
     - 42,442 (11,711 flops)
     - -
     - -
     - -
   * - ``3_place``
     - 58,652
     - -166.5 (-2,372)
     - +24.1 / -
     - 1,072
   * - ``4_2_cts_repair``
     - 68,578
     - -190.6 (-71,744)
     - +18.6 / +7.0
     - 805
   * - ``5_1_grt``
     - 69,478
     - -43.1 (-1,933)
     - +18.3 / +8.0
     - 959
   * - ``5_2_route`` (estimate)
     - 69,478
     - +126.9 (0)
     - -31.3 / -32.2
     - 1,353
   * - ``5_3_eco`` (extracted)
     - 70,030
     - -75.5 (-1,586)
     - +21.6 / +8.0
     - 1,142
   * - ``5_3_eco_electrical``
     - 70,219
     - -77.7 (-2,683)
     - +25.3 / +5.1
     - 1,171
   * - ``5_4_shift_pass`` (shift)
     - 70,235
     - +523.2
     - -3.0 / -17.5
     - 800
   * - ``5_4_eco_shift`` (shift)
     - 70,236
     - +523.2
     - -163.3 / -111.8
     - 473

``5_2_route`` was stopped by hand two minutes after it started, when a
restart from the floorplan was weighed against the paths below, and started
again on the same inputs once ``5_1_grt`` had read -43.1 ps; the stage
figures are of the second start.

2 Paths
=======

At ``4_2_cts_repair`` the worst setup paths at SS, read by report_checks on
the stage's database (400 worst endpoints), came from two startpoints:

- ``u_slice0.cell_full`` (369 endpoints, to -152.7 ps), into
  ``u_cell_out.cell_data`` and its pool: two long nets of the select,
  143.8 and 183.3 ps of wire delay behind BUFx16f and BUFx12f drivers.
- ``u_crst_sync.u_sync.q``, the core reset synchronizer that since 0758335
  also drives the partitions' ``crst_n`` pins (21 endpoints, to
  -190.6 ps, into ``u_ingress_regs.counter_q``, the slices'
  ``stamp_read_q`` and ``stamp_capture_q`` and ``u_cell_out.cell_valid``):
  about 1.0 ns of buffers in series from the synchronizer, synthesis
  buffers (``_52309_``, ``_52310_``, ``_53902_``, ``_54327_``) placed far
  apart with repair's wire buffers between them, and a launch clock
  123 ps later than the capture clock.

After ``5_3_eco`` (extracted) the same two families remain: 390 of the 400
worst endpoints start at ``u_slice0.cell_full`` (worst -81.9 ps), 8 at
``u_crst_sync`` (-77.7 ps) and 2 at ``cell_ready``.

T20, on the RTL of 0758335 with the same reset structure, read -8.9 ps at
``3_place`` and +76.3 ps at ``5_2_route``; the two netlists differ only in
``ingress_regs`` and ``port_regs``, so the placement moved these paths, not
the repair. Not tried: removing the synthesis buffers before placement, so
that repair builds the reset's and the select's buffering from the placed
cells (ORFS does so by default; this flow did not). A trial on T21's
netlist, in a build folder of its own with 3 threads, removed them at the
end of the top's floorplan script (3,302 buffers, the 64 that the script
itself puts on the partitions' scan ports among them) and read -19.9 ps
of setup at SS (TNS -49.0 ps) and +34.2 ps of hold after placement, with
122,910 um2 of cells.

3 The end of the run
====================

``5_5_eco_skew`` stopped on its first start::

    Error: eco_skew.tcl, 215 invalid command name "NULL"

While tracing the registers behind a clock gate it followed the tree's
buffers, and one of them was a dummy load of the tree (``clkload*``, a
buffer whose output drives no net). The walk now passes over such buffers
(commit 8fc3115, ``eco_skew.tcl``). On its second
start the stage planned 954 delay buffers on the clock pins of 497
registers; its estimate before the reroute (new nets without wire) put 16
of them still short, the worst -20.1 ps.

The run was stopped by hand in that stage's reroute. The trial of
section 2, removing the synthesis buffers, had read -19.9 ps (TNS -49 ps)
after placement on T21's netlist against T21's -166.5 ps (-2,372 ps), so
the top's floorplan removes them since 9aceb64 (``flow/gmp_ingress/floorplan.tcl``)
and run T22 starts again from the floorplan on the same netlist and views.
T21 is superseded. Its stage logs and summaries were kept outside the
repository, its databases were not.
