=====================================
Testbench, second record: RTL repairs
=====================================

Four faults of the RTL of acdce6c were mended at their causes, each with a
test that failed before the mend. The testbench runs through
``signoff run signoff/gmp_ingress.toml --only design,bench``, the reset
skew bench through ``make reset-skew`` and the four-state check through
``make fourstate``. The figures below are from those runs on the commits
named, with lclk and pclk on the bench's 1 ns grid unless a run says
otherwise.

1 FIFO drops counted in a core reset
====================================

While ``cclk_reset`` was 1, the read side of ``cross_fifo`` held its pointer
at the start code and dropped its clear request, and a new request started
only after the reset plus 15 quiet cycles. Until that request reached
``lclk`` the write side had no clear, filled the FIFO and counted each
further word through its full term. The jump of the read pointer also
changed several Gray bits while the write side sampled them.

A cclk reset now raises the request in its first cycle and never cuts a
running handshake short, and each side returns its pointer to the start
code only while the request or acknowledge shows the other side held. The
packer, the segmenter and the FIFO still share one ``path_clear_l``, so
they agree on when the clear begins and ends. No acknowledge leaves during
a line reset, which gives the handshake known values after power-up: with
the request raised at once and neither side reset, the four-state check of
the partition's synthesized netlist had failed (``wd_valid`` and
``wd_flush`` unknown from 310.6 ns).

The check that a core reset counts no FIFO drop was restored in
``check_counters``, and reset_core gained nine core resets of 4 to 128
``cclk`` cycles under 32 ODU0s at Cm = P on port 0 (lclk on its own
0.9298 ns period). FIFO_DROPS of port 0, read 0.7 us after each reset,
counted up as follows before the mend.

.. list-table::
   :header-rows: 1

   * - Reset, cclk cycles
     - 4
     - 6
     - 8
     - 12
     - 16
     - 24
     - 32
     - 64
     - 128
   * - FIFO_DROPS, RTL of 2e22330
     - 14
     - 35
     - 57
     - 80
     - 111
     - 146
     - 196
     - 255
     - 375
   * - FIFO_DROPS, RTL of 4f1f303 and later
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The ports without planned overflow read 5, 13, 22, 14, 20, 18 and 6 at the
end of the old run (BENCH FAIL, 17 errors), and 0 after the mend.

2 Port registers across an APB reset
====================================

``port_regs`` loaded its read data and error register with 0 while
``pclk_reset`` was 1 and otherwise only in the setup phase, so an access
whose setup phase fell in the reset completed with zeros. The register now
also loads while ``psel`` is 1 during the reset, ahead of the reset branch.
reset_apb holds reads of 0x610 (CM_ERRORS of port 6, which holds 3) and
0x61C and a write of 0x604 through a reset of 6 ``pclk`` cycles, with the
setup phase in the reset and at the edge that ends it. Before the mend::

    427.000 ns  ERROR  APB read 610 = 00000000, expected 00000003
    437.000 ns  ERROR  APB  read 61c: pslverr 0, expected 1
    447.000 ns  ERROR  APB write 604: pslverr 0, expected 1

and the same three at 470 to 490 ns for the second timing. After it, every
case passes. A SLOT_ACTIVE write held through the reset already took effect.

3 One synchronizer for crst_n and prst_n
========================================

The top synchronized ``prst_n`` and ``crst_n`` for itself and each
partition synchronized the raw pins again, so a partition could leave reset
one edge after the top. The top's ``u_crst_sync`` and ``u_prst_sync`` now
drive the partitions' ``crst_n`` and ``prst_n`` pins, which the partition
uses without a further stage. The top and all partitions enter and leave
each reset at the same edge, the second after the pin changes with the
sampling edge counted as the first.
The partition's pins carry input budgets of 0.5 ns on ``cclk`` and 1.0 ns on
``pclk``.

``tb/reset_skew_tb.sv`` forces the first stage of one synchronizer to
resolve an edge late. With the partitions' stages late on the old RTL::

    310.1 ns  write completed with pslverr 0
    318.1 ns  FAIL: read 500 = 00000000, pslverr 0, expected 00000001
    762.1 ns  FAIL: CM_ERRORS of port 6 read 00000000, expected 00000003
    773.5 ns  FAIL: port 5: cclk reset 1 in the partition, 0 in ring slice 5
    RESET SKEW FAIL (6 errors)

With the top's stage late, the old RTL gave 24 mismatches between the
partitions' and the top's resets. The mended RTL ends ``RESET SKEW PASS``.

4 Counters cleared across the crossing
======================================

The counters crossed to ``pclk`` as Gray codes, one ``sync_cell`` a bit,
and a clear on a line or core reset or on enable changed several bits at
once. A simulation assertion that a crossing Gray count changes one bit per
edge (commit 70d25ef) failed in three runs::

    apb        u_port5.u_port_regs: Gray count 0 changed from 0003 to 0000
    reset_line u_port2.u_port_regs: Gray count 0 changed from 0003 to 0000
    reset_core u_ingress_regs:      Gray count 0 changed from 0014 to 0000

The counters now stay binary in their own domain and cross as a held
snapshot under one request and acknowledge handshake per module. The
source loads the hold register only while the handshake is closed, waits
20 source cycles after its own reset before it loads again, and ``pclk``
takes the snapshot when it sees the request change. The assertion
``hold_stable_at_capture`` (hold register steady over the two ``pclk`` edges
before each capture) has not fired. A read now sees an event after up to
about 10 ``pclk`` cycles at the nominal clocks (interface specification,
section 7.3), which reset_apb checks on ports 0 and 6.

5 Results
=========

The table gives the bench before and after the repairs.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - simulation, s
     - reset-skew
     - four-state, partition
   * - 2e22330
     - 12 of 12 runs
     - 15.8
     - FAIL (6 or 24 errors)
     - pass
   * - 2e22330 with the new tests
     - reset_apb, reset_core, apb and reset_line fail
     - -
     - FAIL
     - not run
   * - 0758335
     - 12 of 12 runs, 25 of 25 items
     - 30.4
     - PASS
     - pass

The cell load (71.15 %) and the uncontended latency (14 cycles) are
unchanged.

6 Mutants
=========

The draw of CI on 5efbfad caught 26 of 30 and 18 of 20 (the bars are 26 and
14), with lines at 99.57 % and branches at 99.14 %. Six mutants survived.
Three are the earlier ones at ``kept_flop.sv:15``, ``clock_mux.sv:12`` and
``jc_check.sv:334`` (first record, section on survivors). The argument for
``kept_flop.sv:15`` now holds by construction, because the top and the
partitions take one synchronized core reset. The other three were answered
as follows.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change to the testbench
     - On the mutant
   * - ``port_regs.sv:150``, u_port0, ``hold_wait`` stuck at 1 (every
       snapshot waits 20 more ``lclk`` cycles)
     - reset_apb sends six Cm errors on port 0 and checks each of them, on
       ports 0 and 6, at the 8 ``lclk`` plus 8 ``pclk`` bound in parallel;
       ``apb_read`` returns its own access's data
     - fails on seeds 1 to 9 (port 0 CM_ERRORS 1 soon after error 2)
   * - ``gmp_port.sv:369``, u_port0, ``prst_n`` stuck at 1 in the cone of
       the map release and the held-access capture
     - reset_apb reads port 0's SLOT_ACTIVE after the long APB reset, and
       holds a read of port 0's CM_ERRORS over a reset
     - fails on seeds 1 to 9 (read 008 = ffffffff, expected 0)
   * - ``cross_fifo.sv:200``, ``read_pointer == '0`` stuck at 1 in
       ``request_end``
     - none
     - the term guards a one-edge spread of a synchronizer, which zero-delay
       simulation cannot show; not proved

The mutant checks above ran on the draw's own mutated model with the new
testbench (b1655b9). The full draw of CI on f48ddcf then caught 27 of 30
and 19 of 20, with the four survivors named above and 36.4 s of simulation
on a machine busy with a layout run (30.1 s on 5efbfad). The check of a second core
reset six cycles after the first (b446cb7) reads FLUSHING 11 cycles after
the pair, a handshake length that the interface specification does not
state, so it ties the testbench to this design's clear.

7 Unchecked and open
====================

- The crossings check needs a layout and has not run on the new
  structures. The names in its new entries are not yet checked against a
  netlist.
- The counter timing checks of reset_apb run at equal ``lclk`` and ``pclk``
  periods of 1 ns, on ports 0 and 6 only.
- The 8-cycle and 24-cycle visibility figures of the counters are derived,
  not measured at their edges. The bench checks the 8 + 8 rule on ports 0
  and 6 only.
- The reset skew bench reaches inside the design by hierarchical names.
- The handshake of the FIFO clear rests on the line reset at power-up for
  its known start. A ``crst_n`` of one cycle from random power-up states was
  not analysed.
- Gate-level simulation from random starts (partition sign-off of run P12)
  first failed test=apb, whose CELL_COUNT read came before a snapshot could
  reach ``pclk``; the testbench now waits 40 ``pclk`` cycles after the
  resets. test=latency then fails from seeds 1 and 2 on
  ``hold_stable_at_capture``, on RTL with random fill as well (sixth
  partition record, section 3). It is open.
- The twelve runs took 30.0 s of simulation on an idle machine and up to
  36.4 s on a busy one, against the 40 s the command allows.
