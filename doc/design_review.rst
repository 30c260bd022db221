=========================
GMP ingress design review
=========================

1 Result
========

The plan was reviewed before any design work, from the requirements and
the plan alone, by working concrete cases through it, and the review
reported the faults that it could show. Rows R1 to R11 of the following
table are those findings, with the fix now in the plan or the reason for
none, and the test or run that covers each one. Rows C1 and C2 record two changes
made to the architecture after that review, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 32-slot ODUflex. The drain reads row 4 of slot 0 at cycle 48, but
       the next beat of slot 0 rewrote its entry at cycle 32. Tributaries
       of 22 slots or more lose bytes.
     - high
     - Every other round of a tributary of 22 slots or more writes its
       at-risk bytes into a 49-byte alternate store, so no round overwrites
       bytes that the previous drain still needs (plan, sections 2.2 and
       4.6, as changed by C2).
     - ``test=multislot`` with 1, 2, 8, 21, 22 and 32 slots and a mixed
       map, byte for byte. Spill tests of ``tests/test_gmp_model.py``
   * - R2
     - 256 in-phase ODU0s emit 64 words on consecutive ``lclk`` edges,
       4.5 more than ``cclk`` reads, with about 3 more in flight each way
       through the synchronizers, so an 8-entry FIFO reads full and drops
       words. A plain binary-to-Gray pointer fails at depths 6, 10, 12 and
       14 (at 12 the wrap from 11 to 0 changes three bits).
     - high
     - FIFO of 12 entries. Pointers count 0 to 23 as the Gray codes of
       indices 4 to 27, one bit per step including the wrap (plan, section
       4.5).
     - ``test=workload``, which fails on any FIFO drop. ``test=overflow``
       with a slow ``cclk``. Pointer code test of
       ``tests/test_gmp_model.py``
   * - R3
     - With bank = w[0], in-phase ODU0s write about 30 consecutive words of
       one index into one bank. With writes first, reads of that bank wait
       up to 67 cycles and 4 to 15% of cells are lost. A lone 32-slot
       tributary stretches a cell read to 9 cycles and its latency past
       15.
     - high
     - Bank = w[0] XOR slot[0] XOR half (plan, section 2.4).
     - ``test=workload`` with no ring drop allowed. ``test=latency`` with an
       ODU0 and a lone 32-slot tributary
   * - R4
     - A ``cclk`` reset alone clears the read pointer of the top while the
       ring cursor of the partition keeps alternating, so sequence 44
       leaves before 43 from then on. A line reset alone restarts the
       sequence at 0 although the plan said it continues. The FIFO read side
       sees 11 stale entries after its pointer clears.
     - high
     - The cell path of a port is cleared as one unit on either reset,
       through a handshake that clears both FIFO pointers. Sequence numbers
       restart at 0 (interface specification, section 9).
     - ``test=reset_line``, ``test=reset_core`` and ``test=reset_apb``, each
       in mid-traffic with an APB access in the first cycle after the reset
   * - R5
     - With one cell register per slice, the next read starts only after
       ``cell_out`` takes the cell. With all slices busy a slice gets a turn
       every 15 to 16 cycles, under the 0.089 cells per cycle that a full
       port needs, and in-phase bursts overflow the rings.
     - medium
     - ``cell_out`` holds a two-entry pool and frees the slice register as
       it takes the cell. The top flop budget counts the pool (plan,
       section 4.8).
     - ``test=workload`` with no ring drop allowed. Flop count of the top
       at the first synthesis
   * - R6
     - ΣCnD is a running sum. With CnD = 1 in each multiframe, adding ΣCnD
       itself gains 55 bytes in 10 multiframes instead of 10, and the stamps
       drift.
     - medium
     - The phase count adds the change since the last ΣCnD whose CRC-5
       matched (interface specification, section 4.6).
     - ``test=multiframe`` with ΣCnD changes over several multiframes and
       one CRC-5 error
   * - R7
     - G.709 maps ODU1 and ODU2 into OPU3 by AMP (ODTU13, ODTU23), whose JC
       bytes fail the CRC-8 here in each multiframe. An ODU2 at +20 ppm
       over a server at −20 ppm needs a Cm above P, and G.709 allows any
       slot set, not only consecutive slots.
     - high as stated
     - No change to the function, because the block is defined as a GMP
       demapper for all its tributary types, with the slots of a
       multi-slot tributary updating it back to back. The interface
       specification (sections 1 and 8.1) and the integration notes
       (section 6) state the restriction to GMP-mapped tributaries in
       consecutive slots, and that a Cm above P is a JC error.
     - ``test=jc_errors``, including a Cm above P
   * - R8
     - A 60 ps SRAM clock advance at SS is about 33 ps at FF. With 31 to
       37 ps of clock-to-Q, the 50 ps memory hold plus 10 ps uncertainty
       misses by up to 12 ps, and a buffer on each of the 2,016 memory
       inputs would take half the hold-buffer budget of the top.
     - medium
     - Advance of at least 45 ps at FF (about 80 ps at SS), RVT launch
       flops, SRAM clock pins reported apart from the register skew (plan,
       section 6).
     - Hold report at FF on the memory pins. Hold-buffer area script at the
       top
   * - R9
     - The first outline (255 × 410 um die, 165 × 46 um partitions) gives
       the top 40% utilization instead of 52%, and a 75 um east region makes
       the die too short for the partition column.
     - medium
     - The partition pitch floats above the bank height and the outline is
       derived from both utilization targets. New estimate 168 × 45 um
       partitions, 4 um channels, about 243 × 390 um die (plan, section
       4.9).
     - Utilization script at placement of both levels. Outline reported at
       RTL freeze
   * - R10
     - Eight partitions decoding ``paddr[8:0]`` fill all 4,096 bytes of
       ``paddr[11:0]``, so the top registers alias a partition.
     - medium
     - Partitions decode ``paddr[7:0]``, port p at 0x100·p, top registers
       from 0x800 (interface specification, section 7.2).
     - ``test=apb`` over all registers of both levels and unmapped
       addresses
   * - R11
     - The per-tributary state alone is near 4,600 flops, and the first
       design (double slot buffer, 16-entry FIFO, slot-map shadow) exceeds
       the 8,000 flops that four chains of 2,000 hold.
     - medium
     - Flop budgets of 8,000 and 12,000 per level, no slot-map shadow (map
       writes refused while enabled), FIFO of 12 entries. The estimate of
       the plan (section 4.8) is still about 9,000 for the partition, so
       this finding stays open until the count at the first synthesis.
     - Flop count per level at the first synthesis. Scan chain lengths
       after scan insertion
   * - C1
     - The slot-turn scheduler of the ring slice serves a cell only at the
       turn of its slot. A turn pointer that steps one slot a cycle leaves a
       lone cell waiting up to 31 cycles, over the 15-cycle bound, and one
       that jumps to the next pending slot needs a 32-way search in the
       pick cycle.
     - medium
     - The slice reads its cells in completion order, oldest first, from a
       queue of locations. Order per tributary is kept, and each tributary
       gets a share of the port in proportion to its cells (plan, section
       2.4).
     - ``test=latency``, ``test=workload``, ``test=multislot`` and
       ``test=backpressure``
   * - C2
     - The fix of R1 streamed the first row of each round into the residue.
       For a 32-slot tributary the first row of the next round arrives from
       cycle 32, while the previous round drains until cycle 52, so its
       bytes enter the residue ahead of earlier client bytes.
     - high
     - ``byte_pack`` keeps all five rows of the latest beat of each slot
       and drains each round of a tributary in client order after its last
       beat, up to 8 bytes a cycle and crossing rows within a cycle. The
       49-byte alternate store takes the at-risk bytes of every other round
       (rows 1 to 4 of the first slots of a tributary of 22 slots or more).
       See plan, sections 2.2 and 4.6.
     - ``test=multislot``. Spill tests of ``tests/test_gmp_model.py``

The design review also recomputed the following and found them sound: the cell
bus load of 71.1%, the 0.9298 ns line period at +20 ppm, the bank capacity
and the 46-bit stamp entry with its write mask, the bank load of 62%, the
uncontended latency of about 11 cycles, the pin counts of the east edge,
the partition east edge and the north edge, the boundary budgets, the split
of the IR-drop limit, the polarity of the lockup latches, and ``scan_en``
being held only in mode func.

On acdce6c, the frozen RTL, every testbench run named in the tables passes
(twelve of twelve, 25 of 25 items, in the sign-off of runs P10 and T11c on
the testbench of 74ad644), together with the model tests of
``tests/test_gmp_model.py``. R8 rests on the memory pins' hold at the top,
which the sign-off of the routed top of run T11c checks through the SRAM
views and passes, and which flat timing reports apart (655.0 to 805.0 ps at
SS and 397.4 to 490.3 ps at FF against 706.2 to 971.0 ps at SS for the cclk
registers). ``scripts/sram_advance.tcl`` (``make sram-advance``) reads the
memory inputs' hold and the advance apart, flat at FF: on run T19 the
inputs hold by +9.6 ps at worst, but the clock pins lead their launch
registers by only -19.8 to +44.3 ps against the 45 ps of the fix. No
memory input is driven by a hold buffer or delay cell (each by an inverter
or buffer after its launch flop); whether hold repair added delay further up
those paths was not read. The advance stays open. R9 is
answered by the outline derived at RTL freeze (plan, section 4.9, a die of
316.4 × 506.3 um), which has not been applied: the builds of this revision
reach 59.19% in the partition (run P10) and 59.76% at the top (run T11c)
against 58% and 52%.
R11 remains open, because the partition holds 9,593 flops against 8,000
and its chains 2,399 flops against 2,000.

2 Second reading
================

A second reading of the plan against the requirements raised six further
cases, S1 to S6 in the following table. Each has a directed test in the
testbench, which was run on the design before and after the change that it
led to.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - 32 ODU0s whose odd slots run one word ahead of the even slots. With
       bank = w[0] XOR slot[0] XOR half, both groups write the same bank,
       so each round of words fills one bank while the cell reads wait for
       it. Cells arrive faster than they are read and the rings overflow.
       Before the fix the run lost 20 of 320 cells, with a worst ring wait
       of 470 cycles.
     - high
     - Each ring location has a bank-parity bit, set at word 0 so that
       word 0 goes to the bank that the previous write did not use (plan,
       section 2.4). The run then delivered 320 of 320 cells, worst ring
       wait 206 cycles.
     - ``test=workload_skew``
   * - S2
     - A port is disabled, remapped and enabled again while a four-slot
       tributary holds a partial cell and residue bytes. The old cell state
       could mix bytes of the old and new clients.
     - high
     - A disable already cleared the line side and the whole cell path,
       rings included, and the directed test passed on that design. Reading
       the handshake showed that the line side restarted about 6 ``lclk``
       cycles before the clear had completed at both ends. That was harmless
       while a Cm needed three beats of the slot, but not with a free JC
       sideband (S5). The line side now stays clear until the handshake
       has returned (interface specification, section 9.5).
     - ``test=apb`` (ports 2 and 7)
   * - S3
     - A ``pclk`` reset returns the slot map to 0 in the cycle in which the
       enable falls, while the line side still reads the map for two or
       three ``lclk`` cycles. Line flops can sample map bits as they change.
     - high
     - ENABLE clears at once, and the map holds its value until
       LINE_ENABLED reads 0 (interface specification, section 9.4). An
       assertion in ``port_regs`` fails when a map bit changes while
       LINE_ENABLED is 1. It fired 4 ns after ``prst_n`` fell before the
       fix and stays quiet after it.
     - ``test=reset_apb`` with traffic through the reset
   * - S4
     - After a dropped cell, pending bits and a read pointer per tributary
       cannot tell which of two pending cells is older, so later cells
       could leave out of order.
     - high as stated
     - None needed. The slice reads cells in completion order from a queue,
       and a tributary completes its cells in order, so order holds after
       any number of drops and stalls.
     - ``test=overflow`` with two stalls on one ODU0
   * - S5
     - The JC sideband had no slot of its own and took the slot of the
       beat. A framer gathers five bytes per slot before it sends a beat,
       so JC bytes arrive beside beats of other slots and were filed under
       the wrong tributary.
     - high
     - New input ``line<p>_jc_slot[4:0]``, valid with
       ``line<p>_jc_valid``, which alone selects the slot. JC bytes may come
       in any cycle after round 0 of their multiframe (interface
       specification, section 4.5).
     - Every run, with JC bytes in idle cycles and beside beats of other
       slots
   * - S6
     - Sequence 0 after a clear could not be told from a wrap of 127 to 0,
       and a run of dropped cells ending at 127 looked like a restart.
     - medium
     - Sequence 0 is reserved for the first cell after a clear, and the
       count wraps from 127 to 1 (interface specification, section 5.3).
     - ``test=multislot`` (a 32-slot tributary through the wrap) and the
       first cell after every reset and disable
