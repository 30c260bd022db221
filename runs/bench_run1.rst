====================
Testbench, first run
====================

All eleven runs of the top-level testbench were run on the RTL through
``signoff run signoff/gmp_ingress.toml --only lock,design,bench``.

The first run failed test=reset_apb: a read of ID issued during a pclk reset
completed with the reset value 0 while the test expected ID. The
specification was then changed to the rule that the requirements give for
every port (no port accepts a transfer while the logic behind it is in
reset): pready is 0 while the APB logic is in reset, and an access that
waits completes once the reset has ended. The top's APB slave was changed
to match and to recapture read data while an access waits.

The table below compares the two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - bench items
     - bench_cell_load_pct
     - bench_uncontended_latency_cycles
   * - before the change
     - 23 of 24 (reset_apb failed)
     - 71.09
     - 14
   * - after the change
     - 24 of 24
     - 71.09
     - 14

The tool's lines of the second run::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        24 of 24 items passed, 138 s
    figures: bench_cell_load_pct=71.09 bench_uncontended_latency_cycles=14

The latency figure counts from the partition's exit bound of the cell's
words, so it depends on that bound being a true lower bound. A 32-slot
tributary at a low Cm gave 26 to 34 cycles in an earlier version of the
latency run, because the partition holds words 1 to 4 until the
tributary's last slot; that case is not in the committed run.

Mutants
=======

The first mutant check (CI run from a clean clone of 88d09a2) caught 22 of
30 mutants over all modules, against 26 needed, and passed the control
draw. The survivors sat in single copies of the partition or slice, on
ports whose runs used only small maps or no SigmaCnD change. The runs were
extended so that every port sees a large tributary, short drain jobs and
SigmaCnD changes, with a long stall under backpressure, and pslverr is now
checked in pclk reset. The second check (b7b159c)::

    26 of 30 caught (all), 17 of 20 (control)

Four survivors remain in the full draw. Port 2's lclk mux inverted runs
that port on the falling edge, which the specification cannot see (only a
lower bound on transit is given). A stamp-entry mask stuck at 1 in slice 6
needs a ring that wraps while its other half waits; that case was not
built. Two byte_pack conditions (a relative-slot bit and a data-row
compare) were not reached, and whether they can show at the ports for a
legal map is not proven.

Survivors of the draw on e09e0ac
================================

The top's draw on the RTL of e09e0ac left seven survivors: 26 of 30 (all)
and 17 of 20 (control, one of 21 replaced as proved equivalent). Three runs
were extended so that their stimulus reaches the mutated logic:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change to the testbench
     - On the mutant
   * - ``jc_check.sv:334``, u_port0, row 0's apply compare stuck at 1
     - jc_errors sends the last JC byte with the ``line_mfs`` beat (a
       SigmaCnD change for tributary 0 on ports 0 and 2, and a JC3 that
       must be ignored on port 1)
     - stamp 02ba where 0300 is expected
   * - ``byte_pack.sv:82``, u_port1, slot-store write of row 4, slot 8
     - multislot moves port 1's 22-slot tributary to slots 8 to 29
     - payload byte 16 differs
   * - ``byte_pack.sv:188``, u_port6, write enable of an alternate-store
       entry inverted
     - backpressure runs the 30-slot tributaries of ports 2 and 6, and the
       31-slot tributary of port 7, at Cm 14000, so that rows 3 and 4 of
       the alternate store are used
     - a cell dropped although its ring location was free

With port 7 at Cm 14000 the unchanged design failed backpressure once: the
run read RING_DROPS as 3 where the model expected 2. The design had counted
a cell that met a pending location, as the specification requires, after
the bench's fixed wait of 16 rounds had already stopped the model. The run
now keeps the line running until two readings of RING_DROPS 16 rounds apart
agree, and passes.

The draw after these changes, ``signoff run signoff/gmp_ingress.toml --only
design,bench,mutants`` on the testbench of 70a3c7d, caught 27 of 30 and 19
of 20. The twelve runs took 16.5 s before and 17.8 s after, added up inside
the command. Four survivors remain:

- ``kept_flop.sv:15``, u_slice3's ready stuck at 1. The top's and port 3's
  cclk reset synchronizers are equal two-flop chains on the same clock and
  the same raw ``crst_n``, so they hold the same bits from the second edge
  on. Ready is low only in the cycle after the top was in reset, when the
  port's flush holds ``wd_valid`` low, and ready is used only together
  with ``wd_valid``. The mutant therefore changes no output. This is an
  argument written out in full, not a machine proof, because the command's
  prover cuts the partition out.
- ``clock_mux.sv:12``, u_port2's lclk inverted. The port then samples every
  beat half an lclk period earlier, in the same order. The specification
  makes every clock asynchronous and bounds latency only from above, so no
  check written from it can tell the two apart.
- ``jc_check.sv:334``, u_port5, row 20 also cleared by tributary 21's
  apply. It shows only if a SigmaCnD change for tributary 20 arrives in the
  middle of round 0, which the interface specification (section 4.5) rules
  out. A scratch run with such a JC5 caught it, and was not added because
  its stimulus is outside the specification.
- ``cross_fifo.sv:208``, u_port5. In a scratch copy the reset_line run hit
  it on port 5's second short line reset, where the clear ended one cycle
  sooner. The specification fixes neither the length of a clear nor the
  first beat taken after it.

Reading the RTL for these cases showed one open point of the specification
that no run covers: for a tributary other than 0, a JC5 on the ``line_mfs``
beat appears to be applied in the same multiframe, where the general rule
of the interface specification (section 4.6) would apply it one multiframe
later. This was not simulated.

Partition survivors
===================

The partition's draw of run P9 left five survivors. Three now have checks
written from the specification that kill them, in the draw of the current
RTL (``signoff run signoff/gmp_port.toml --only design,bench,mutants`` with
4 jobs: 30 of 30 caught, 18 of 20 in control logic, against 28 of 30 and 17
of 20 before):

- ``byte_pack.sv:231``, ``beat_partial`` stuck at 0, fails ``reset_core``.
  That run now drains its first part, checks every tributary's restart, and
  gives a second core reset with the line running. The model finds each
  tributary's first cell after the clear as an unbroken run of its client
  bytes (interface specification, section 9.1). The mutant sends a round
  cut by the clear, filled with old bytes of the slot store, on five ports.
- ``jc_check.sv:367`` fails ``jc_errors``, where ports 0 and 2 now accept a
  SigmaCnD change that is pending when the ``line_mfs`` beat carrying
  tributary 0's JC5 applies it (section 4.6). The mutant applies it again a
  multiframe later (stamp 0x350 against 0x341 on port 2).
- ``jc_check.sv:122`` fails ``reset_line``, which puts JC1 and JC2 on slot 9
  before a line reset and a lone JC3 after it. A line reset clears the held
  JC bytes (section 9.2), so CM_ERRORS must stay 0; the mutant reads 1.

Two survive, with arguments that are not machine proofs:

- ``byte_pack.sv:189`` (``ENTRY_ROW[e] < beat_rows`` stuck at 1) changes
  one row-4 entry of the alternate store, which an odd round with at most
  4 data words writes with 0. Data or stuff is decided per GMP word, so that
  round's drain never reads row 4, and the next odd round with 5 data words
  writes the entry again before its own drain. The drain of the round before
  reads its last row-4 byte at least 16 cycles before the zero lands, over
  the tributary sizes 22 to 32, and the drain never stalls.
- ``byte_pack.sv:82`` (an inverted compare) also writes row 3 of slot 13 to
  the slot store in odd rounds of a tributary of 22 slots or more. The
  alternate store still receives the byte, and the odd round reads it from
  there. The extra write could only overwrite the preceding even round's
  byte, which that round's drain reads no later than the write, at the same
  edge for two sizes, where the old byte is taken. This rests on the
  tributary's job finding the drain idle, argued from the work per round.

Both also survived a scratch stress run with no idle cycles and large
tributaries at slots 0 to 10 next to one-slot tributaries, at Cm = P, 14,000
and 13,500, which caught the alternate-store mutants 28, 90 and 96 within
0.3 us.

A draw with ``--seed 2`` on the RTL of acdce6c caught 26 of 30 and 17 of 20.
Three of its survivors now fail checks written from the interface
specification (74ad644), and the same draw catches 28 of 30 and 18 of 20:

- ``line_input.sv:29`` (``in_jc_valid`` stuck at 1) fails ``jc_errors``, which
  now puts JC bytes of real numbers and slots on ports 0 to 3 with
  ``line_jc_valid`` low: a Cm and a SigmaCnD with bad CRCs on each port, and
  a good Cm of 4321 for tributary 24 of port 1 (section 4.5). The mutant
  reads CM_ERRORS 3 where 2 is expected.
- ``byte_pack.sv:480`` (bit 15 of the fetch phase stuck at 0) fails
  ``multislot``, which raises the SigmaCnD of port 0's 32-slot tributary by
  1000 a multiframe until its stamps pass 0x7FFF, and fails unless four such
  cells are checked (sections 4.6 and 5.1). The mutant sends stamp 0x034e
  for 0x834e.
- ``byte_pack.sv:82`` on row 1 of slot 9 fails ``apb``, where port 5 is
  enabled again with a 22-slot tributary at slot 2 (Cm 13,500) and carries
  traffic: one payload byte of each odd round differs.

Four survive:

- ``slot_lookup.sv:200`` and ``:197`` change words of rounds 3,042 and later,
  at positions up to and past P. They are not equivalent, but only a
  multiframe of at least 3,044 rounds (about 97,500 line cycles, through a
  late ``line_mfs``) reaches them, and a trial of that run took 31.5 s of
  simulation, more than the 40 s of all runs together allows next to the
  others and over the 12 s of CPU that the mutant check grants a run. They
  remain a gap of the bench, noted in the ``multiframe`` run.
- ``byte_pack.sv:189`` (row 4 of block 1 in lane 2) and ``byte_pack.sv:82``
  inverted on row 3 of slot 23 are further copies of the two partition
  survivors argued above, by the same arguments, which are not machine
  proofs.

The default draws are unchanged by the new checks: 30 of 30 and 18 of 20 in
the partition, 27 of 30 and 19 of 20 at the top. The twelve runs take 11.3 s
against 10.8 s.

With the line running through a core reset, FIFO_DROPS counted 5 to 22 per
port: the line side writes into the FIFO while ``crst_n`` is low, and words
beyond the 12 that the FIFO holds find it full. The interface specification
discards the 12 uncounted (section 9.3) and counts every word that finds
the FIFO full (section 8.2), so the bench accepts the count that the reset
leaves and fails if it changes afterwards.
