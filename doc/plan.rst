======================
GMP ingress block plan
======================

1 Design
========

``gmp_ingress`` demaps eight OTU3-rate line ports of 32 tributary slots
(1.25G slots at ODU0 granularity) and segments each tributary into 64-byte
cells for the switch fabric. It is the ingress block of a switch chip that
carries four of them. The behaviour at the ports and registers is given in
the GMP ingress interface specification, and this document gives the
structure, the budgets and the physical plan that implement it.

The block has two levels, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 18 28

   * - Level
     - Module
     - Placed
     - Planned cells
     - Memories
   * - partition
     - ``gmp_port``
     - 8 times, ``u_port0`` to ``u_port7``
     - about 26,000 each
     - none
   * - top
     - ``gmp_ingress``
     - once
     - about 17,000 of its own
     - 16 ``fakeram_256x64``, 8 ``fakeregfile_32x46``

The block totals about 225,000 cells and 24 SRAMs. The partition is
hardened once and placed eight times, so it has no parameter that differs
between instances. The port number enters at the top, in the cell header.

2 Data flow
===========

2.1 Partition
-------------

The partition runs its line pipeline on ``lclk`` at one beat per cycle. Its
units are listed in data-flow order in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit (instance)
     - Function
   * - ``line_input`` (``u_line_input``)
     - Registers all line inputs at the pins
   * - ``slot_lookup`` (``u_slot_lookup``)
     - Finds tributary t, relative slot k, size M and the last slot from the
       slot map, and keeps the multiframe position
   * - ``jc_check`` (``u_jc_check``)
     - Collects the JC bytes, checks Cm (CRC-8) and ΣCnD (CRC-5), holds the
       pending and the current Cm, and keeps the ΣCnD reference and pending
       change
   * - ``gmp_decide`` (``u_gmp_decide``)
     - Data-or-stuff decision for the five words of a beat, with one 14-bit
       accumulator per slot
   * - ``phase_count`` (``u_phase_count``)
     - 16-bit phase count per tributary, updated in one cycle with a bypass
       for back-to-back slots of one tributary
   * - ``byte_pack`` (``u_byte_pack``)
     - Slot buffer, drain and residues. Produces 64-bit words in client
       order (section 2.2)
   * - ``cell_segment`` (``u_cell_segment``)
     - Word index, ring location and sequence number per tributary
   * - ``cross_fifo`` (``u_cross_fifo``)
     - Flop FIFO from ``lclk`` to ``cclk`` and the cell-path clear handshake
   * - ``port_regs`` (``u_port_regs``)
     - APB slice with control, slot map and error counters. The counters
       pass to ``pclk`` as a held snapshot under a request and acknowledge
       handshake, and a line reset clears the ``pclk`` copy through a
       synchronized clear

The GMP decision uses the accumulator form of the rule. Because all slots
of a tributary see the same position and Cm, each slot keeps a copy of the
accumulator, and no bypass between the slots of one tributary is
needed. The phase count is shared by the slots of a tributary, which update
it on consecutive cycles, so its add completes in one cycle with a
same-tributary bypass. The slot map registers are read by the line logic
only while the synchronized enable is set, and a map write is refused while
the port is enabled, so the map needs no shadow copy.

2.2 Byte packing
----------------

The client bytes of a tributary of M slots are a transpose of its beats.
Word i of a round is byte i of each of its M beats, and the client order
reads the words in turn. ``byte_pack`` therefore keeps a slot store with the
data words of the latest beat of each slot, stored by data-word rank (stuff
words are not stored), 5 rows of 32 bytes. When the last beat of a tributary
arrives, a drain job holding t, M, the data flags of the round and the phase
count is queued (12 entries). One drain engine serves the jobs in arrival
order in three stages (plan, fetch, merge). It reads the data bytes of the
round in client order at up to 8 bytes a cycle, crossing from one row to the
next within a cycle, and passes them to the residue of the tributary. The
eight positions of a cycle are consecutive, so each row is read through one
window of 8 bytes starting at slot t + 8c - dM. A residue holds up to 7 bytes
and emits a 64-bit word when 8 bytes are present, so the packer emits at most
one word a cycle. A job that arrives at an idle engine is planned straight
from the beat bus, without the queue's cycle.

A slot entry is rewritten by the next beat of its slot 32 cycles after its
last write, which for tributaries of 22 slots or more comes before the drain
has read it. Every other round of such a tributary therefore writes its
at-risk bytes into an alternate store of 49 bytes instead of the slot store,
and the drain reads them from there, so a round never overwrites bytes that
the previous drain still needs. Only one tributary of 22 slots or more can
exist in a port, so one parity bit selects the store. Section 4.6 derives
which bytes are at risk.

The reviewed plan streamed the first data row of each round into the
residue as the beats arrived and kept only rows 1 to 4 in the slot buffer.
That was dropped. For a 32-slot tributary, the first row of the next round
arrives from cycle 32 on, while the drain of the previous round runs until
cycle 52, so the streamed bytes would enter the residue ahead of bytes that
precede them in client order.

2.3 Top
-------

The top consists of eight identical ring slices, one per port, beside a
central cell stage. Its units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit (instance)
     - Function
   * - ``ring_slice`` (``u_slice0`` to ``u_slice7``)
     - Writes the words of one port into its two banks, keeps the pending
       state and the completion queue, reads each cell with its stamp entry
       into a 512-bit cell register with header and CRC-8
   * - ``cell_out`` (``u_cell_out``)
     - Round robin over the slices into a two-entry pool of cells, 512-bit
       output register, ``cell_valid`` and ``cell_ready``
   * - ``ingress_regs`` (``u_ingress_regs``)
     - APB decode to the partitions, ID, CELL_COUNT and RING_DROPS_p
   * - ``clock_mux`` (``u_cclk_mux``, ``u_pclk_mux``)
     - Select ``tclk`` for ``cclk`` and ``pclk`` in mode shift

Each SRAM, clock gate, clock multiplexer and synchronizer is used through
a wrapper in ``rtl/common`` (``bank_ram``, ``stamp_ram``, ``clock_gate``,
``clock_mux``, ``sync_cell``, ``reset_sync``).

2.4 Ring slice
--------------

Each port owns two banks (A and B) of 256 words of 64 bits and one stamp RAM
of 32 entries of 46 bits. A slot holds two cells of 8 words, of which 7 are
used, so a port needs 32 × 2 × 8 = 512 words, which is the capacity of its
two banks. Word w of location L = {slot, half} is stored at address
{L, w[2:1]} in bank w[0] XOR B[L], where B[L] is a parity bit of the
location. B[L] is set when word 0 of a cell is written, so that word 0 goes
to the bank that the slice's previous write did not use. In-phase ODU0s
write long runs of words with the same index for consecutive slots, and
ODU0s whose odd slots run one word ahead of the even ones write runs of
alternating index. A fixed select such as w[0] XOR L[1] XOR L[0] spreads
only the first kind over both banks, and the second kind then writes about
32 words into one bank while a cell read waits for the other, so the rings
overflow. The parity chosen at word 0 keeps the writes of both patterns
alternating between the banks. The stamp RAM entry of a
slot holds the sequence number and stamp of both its cells, 23 bits each,
and one half is written with its mask when word 6 arrives.

The slice reads complete cells in completion order. A queue holds the
locations in the order in which their word 6 arrived, and the oldest is read
first. Cells of one tributary complete in order, so they also leave in
order, and each tributary gets a share of the port in proportion to its
cells. This replaces the slot-turn scheduler of the reviewed plan, in which
a slot's turn served the oldest cell of the tributary owning that slot. A
turn pointer that advances one slot a cycle makes a lone cell wait up to 31
cycles, over the latency bound, and one that jumps to the next pending slot
needs a 32-way search in the pick cycle.

Writes have priority over reads. A port delivers at most one word a cycle,
so at least one bank is free for reading in each cycle. A cell is read in
4 cycles without writes and in at most 7 with them. The slice cell register
is freed as soon as ``cell_out`` moves the cell into its pool, so the next
read starts while the cell waits for the bus.

3 Clocks, modes and resets
==========================

The clocks, modes and reset rules seen at the ports are given in the GMP
ingress interface specification, section 3. The line clock is timed at
0.9298 ns, its period at +20 ppm (1 / (1,075.46 MHz × 1.00002) = 0.92982 ns).

The ``lclk`` multiplexer ``u_lclk_mux`` sits inside the partition, with the
pins ``lclk`` and ``tclk``. The ``cclk`` and ``pclk`` multiplexers of the top
(``u_cclk_mux``, ``u_pclk_mux``) sit at the roots of the top, and their
outputs drive the top's trees and the ``cclk`` and ``pclk`` pins of the
partitions. Each of these two clocks is therefore one tree through the
hierarchy in mode func. The partition also selects ``tclk`` for its own
``cclk`` and ``pclk`` trees, through multiplexers of the same names on its
``tclk`` pin, so in mode shift all three of its trees hang on that one pin
and the partition balances them itself (section 6). Its ``cclk`` and
``pclk`` pins carry nothing in mode shift. ``tclk`` thus drives ten trees at
the top (eight partitions, ``cclk`` and ``pclk``).

Each raw reset is synchronized once with ``reset_sync`` and the result is
used as a synchronous reset. No flop has an asynchronous reset. The
partition synchronizes ``lrst_n`` in ``u_lrst_sync``. The top synchronizes
``crst_n`` in ``u_crst_sync`` on ``cclk_int`` and ``prst_n`` in
``u_prst_sync`` on ``pclk_int``, and drives their outputs to the ``crst_n``
and ``prst_n`` pins of every partition, which uses them without a further
stage. The top and all partitions therefore enter and leave each reset at
the same edge. In mode shift both synchronizers and the partitions' ``cclk``
and ``pclk`` trees run on ``tclk``. The cell path of a port spans ``lclk`` and ``cclk``, and it
is cleared as one unit through a four-phase request and acknowledge between
the two sides of ``cross_fifo``, so the two ends of the path never disagree
after a reset of one domain. A ``cclk`` reset raises the request in its
first cycle and never cuts a running handshake short. Each side returns its
FIFO pointer to the start code only while the request or acknowledge shows
the other side held.

Register rows that share a write enable, such as the per-tributary Cm and
ΣCnD rows and the 512-bit cell registers, are clocked through
``clock_gate`` (``ICGx2_ASAP7_75t_R``) with its test enable tied to
``scan_en``.

4 Rates and budgets
===================

The plan rests on the figures of the following table, derived in sections
4.1 to 4.11. Figures marked as estimates are replaced by counts from the
flow as they become available. The reference model computes the first
rows (``model/gmp_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Basis
   * - Slot rate
     - 1,344.325 Mb/s
     - section 4.1
   * - ODU0 nominal Cm
     - 14,097 of 15,232
     - section 4.1
   * - Cell bus load, 256 ODU0s
     - 71.1%
     - section 4.2
   * - Bank load per slice
     - 62%
     - section 4.3
   * - Slice cell service
     - 0.089 needed, 0.111 available per cycle
     - section 4.3
   * - Worst ring wait
     - about 290 of 411 cycles
     - section 4.4
   * - Crossing FIFO peak
     - about 10 of 12 entries
     - section 4.5
   * - Spill store
     - 49 of 49 bytes
     - section 4.6
   * - Uncontended latency
     - about 11 of 15 cycles (estimate)
     - section 4.7
   * - Flops, partition
     - about 9,000 of 8,000 (estimate)
     - section 4.8
   * - Flops, top
     - about 11,500 of 12,000 (estimate)
     - section 4.8

4.1 Slot rate and Cm
--------------------

A line port carries 40 bits per ``lclk`` cycle over 32 slots, so a slot runs
at 1,075.46 MHz × 40 / 32 = 1,344.325 Mb/s. A multiframe offers P = 15,232
GMP words, and a tributary of M slots carries M bytes per word. Its nominal
Cm is P × R / (M × 1,344.325 Mb/s) for a client rate R. For an ODU0 at
1,244.16 Mb/s this is 15,232 × 0.92549 = 14,097.07, so Cm is 14,097 in most
multiframes and 14,098 in a few.

4.2 Cell bus load
-----------------

A port delivers one beat of 5 bytes per ``lclk`` cycle, and with all slots
carrying ODU0s a fraction Cm/P of them are data. That is
5 × 14,097 / 15,232 = 4.628 bytes per ``lclk`` cycle, or 4.977 bytes per
``cclk`` cycle. Eight ports deliver 39.81 bytes per ``cclk`` cycle, and a cell
carries 56 of them, so the bus runs at 0.711 cells per cycle (71.1%). The
same figure follows from 256 × 1,244.16 Mb/s over 448 payload bits at
1 GHz. Over a full multiframe of 3,047 rounds, the three word positions past
P lower it to 71.08%.

4.3 Bank load and slice service
-------------------------------

A port writes 4.977 / 8 = 0.622 words per ``cclk`` cycle into its banks and
reads the same number out. The two banks of a slice thus see 1.244 accesses
per cycle, 62% of their capacity. A full port completes 0.622 / 7 = 0.089
cells per cycle. A slice serves one cell in at most 9 cycles (pick 1, read
at most 7, header 1), which is 0.111 cells per cycle and 25% above the need.
With unequal phases the bound above no longer holds exactly. A directed
testbench of one slice (3,000 rounds at Cm = P, not part of the project's
bench) read the cells of 32 ODU0s whose odd slots run a word ahead in 8.2
cycles on average and at most 12, against the 10.4 that such a port needs.
With random phases the worst was 15 and the average 8.1 to 8.7. The fixed
select of the reviewed plan averaged 12.0 cycles in the skewed case and lost
cells. The bank parity bounds only word 0, so the service for arbitrary
phases is shown by simulation rather than derived. With ``cell_ready`` at 1
and every clock at its rate, no cell is dropped for any slot map and any Cm
up to P (interface specification, section 8.3).

4.4 Ring size and wait
----------------------

An ODU0 gains 4.628 bytes per round, so a cell of 56 bytes fills in 12.1
rounds of 32 ``lclk`` cycles, which is 360 ns or 360 ``cclk`` cycles. A
tributary of M slots fills a cell M times faster but owns 2M locations, so a
location takes word 0 of the cell 2M cells later about 720 − 309/M cycles
after its own cell completed, which is 411 cycles for an ODU0. When
32 in-phase ODU0s of one port complete their cells within one or two rounds,
the last of them is read after at most 32 × 9 = 288 cycles, and the bus
needs 256 cycles for the 256 cells of all eight ports. The worst wait is
thus about 290 cycles against the 411 available.

4.5 Crossing FIFO depth and occupancy
-------------------------------------

In-phase ODU0s with equal Cm fill their residues together. A residue gains
4 or 5 bytes per round, so it passes 8 bytes in at most two consecutive
rounds, and the 32 tributaries of a port then emit 64 words on consecutive
``lclk`` edges. In those 64 × 0.9298 = 59.5 ns the read side takes 59.5
words, which leaves 4.5 words. The write pointer needs about 3 cycles to
reach the read side through its synchronizer, and the read pointer about 3
to return, and the write side counts those words as present. The write side
thus sees up to about 10.5 entries in use. A depth of 8 reads full and drops
words, and the FIFO has 12 entries, which leaves about 1.5 entries of
margin.

The pointers count 0 to 23 and cross as 5-bit Gray codes. The codes are
the reflected code of indices 4 to 27, which is symmetric about its middle,
so each step including the wrap from 23 to 0 changes one bit. The plain
binary-to-Gray code of a 12-entry FIFO would change three bits at the wrap.

4.6 Drain timing and alternate store
------------------------------------

Let cycle 0 be the ``lclk`` edge that writes the beat of relative slot 0 into
the slot store, with a beat in each cycle. Slot k is written at cycle k and
rewritten at cycle 32 + k. The drain starts at cycle M, one cycle after the
last beat, and reads client position q at cycle M + floor(q/8). A read at
the edge of the rewrite still takes the old byte, so byte (r, k) is at risk when
M + floor(q/8) > 32 + k.

For M up to 21 no byte is at risk. At M = 22 one byte is (row 4 of slot
t). At M = 32, with all words data, q = 32r + k and the condition becomes
4r + floor(k/8) > k. It holds for k up to 3, 8, 12 and 17 in rows 1 to 4,
which is 44 bytes, and never in row 0. With the three-stage drain the
furthest relative slot at risk over M = 22 to 32 is 3, 8, 12 and 17 for
rows 1 to 4, which with the lanes that can reach them gives the 49 bytes of
the alternate store. The unit bench of the packer needed and exercised all
49 and lost no byte over about four million words.

The margin is zero. A drain that starts one cycle later, or a queue of 11
entries, loses bytes (both were seen to fail the unit bench). The drain
keeps up with the line because a round of M slots has at most 5M bytes,
which take ceil(5M/8) <= M cycles.

4.7 Latency
-----------

The uncontended latency from the last word of a cell leaving its partition
to the cell on the east edge is planned at about 11 ``cclk`` cycles against
the bound of 15, as follows (estimate): capture and bank write 2, completion
queue pick 1, read of 7 words from two banks 4, last read data 1, header
CRC into the cell register 1, pool 1, output register 1. For a given word
index, consecutive locations of a tributary lie in opposite banks. A lone
32-slot tributary, which writes the next cell while the last one is read,
therefore finds the bank it reads free when both go in word order.

On the line side, a word cannot leave the partition sooner than the bound
of the interface specification, section 5.5. The pin register, slot lookup,
GMP decision, phase count, drain job and drain take at least 6 ``lclk``
cycles, the drain adds floor(q/8) cycles for byte q, and the pointer
synchronizer takes 2 ``cclk`` cycles.

4.8 Flop budgets
----------------

Each partition has four scan chains and the top six, none over 2,000 flops,
so the budgets are 8,000 flops per partition and 12,000 for the top. The
partition estimate is built up in the following table from the field widths.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Group
     - Basis
     - Flops
   * - Cm in force and pending, with flags
     - 32 × 29
     - 928
   * - ΣCnD reference, pending change, flags
     - 32 × 21
     - 672
   * - GMP accumulators
     - 32 × 14
     - 448
   * - Phase counts
     - 32 × 16
     - 512
   * - Slot buffer
     - 32 × 40
     - 1,280
   * - Spill store
     - 48 × 8
     - 384
   * - Residues
     - 32 × 59
     - 1,888
   * - Segmenter (index, location, sequence)
     - 32 × 16
     - 512
   * - Crossing FIFO storage
     - 12 × 102
     - 1,224
   * - FIFO pointers, synchronizers, output register
     -
     - about 150
   * - Line pipeline and JC collector
     -
     - about 400
   * - Drain job queue and read pipeline
     -
     - about 300
   * - Registers, counters and their synchronizers
     -
     - about 300
   * - Total
     -
     - about 9,000

The estimate exceeds the partition budget by about 1,000 flops, or 250 per
chain. The flop count at the first synthesis decides, and the design review
(finding R11) tracks it. The largest groups are fixed by the interface, and
the candidates for a reduction are the FIFO entry, which carries the 23 bits
of sequence number and stamp on each word, and the pending Cm and ΣCnD
rows.

The top estimate is built up in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Group
     - Basis
     - Flops
   * - Slice cell registers
     - 8 × 512
     - 4,096
   * - Completion queues with pointers
     - 8 × (64 × 6 + 14)
     - 3,184
   * - Pending, dropping and ownership state
     - 8 × about 130
     - about 1,040
   * - SRAM input registers and header fields
     - 8 × about 150
     - about 1,200
   * - Cell pool and output register
     - 3 × 512 and control
     - about 1,550
   * - Registers, counters and their synchronizers
     -
     - about 470
   * - Total
     -
     - about 11,500

The top is expected to stay within its budget with about 500 flops to spare
(estimate).

4.9 Area, utilization and outline
---------------------------------

Utilization is standard-cell area over the core of the partition, and at
the top, top standard cells plus macros over the core east of the partition
column. The targets are 58% and 52%. The outline is derived at RTL freeze
from the synthesized area so that both targets hold. The first estimate is
as follows.

A partition of 26,000 cells at an average of 0.17 um² (a scan flop is
0.36 um², a small gate about 0.06 um²) holds 4,400 um² of cells, so at 58%
its core is 7,600 um², for example 168 × 45 um. Eight partitions with 4 um
channels stack to 8 × 45 + 7 × 4 = 388 um, so the die is about 390 um tall.
At 1.6 times as tall as wide the die is 243 um wide, which leaves an east
region of about 74 um. The macros take 16 × 16.72 × 42.0 = 11,236 um² and
8 × 6.08 × 16.8 = 817 um², and the top cells about 2,900 um², so the top
fills 14,950 um² of the 28,900 um² east region, which is 52%.

A bank is 42.0 um tall, so the partition pitch (45 um plus the channel)
cannot drop below one bank height. If the measured partition area grows, the
pitch grows with it, and the die keeps its 1.6 aspect ratio.

The RTL is frozen at commit acdce6c, and the outline is derived from the
final areas of the runs on it. The partition's final cell area in run P10
is 7,412.7 um² (taps, tree, repair and hold buffers included), so 58% needs
a core of 12,781 um². The top's own cells in run T10 cover 10,092.7 um² and
its memories 12,053.0 um², so 52% needs 42,588 um² east of the partition
column. With the core margins of the current floorplan (1.08 um around the
partition core, 2.16 um around the top core and a 4.32 um port-buffer strip
west of the column), eight partitions and 4.32 um channels in a die 1.6
times as tall as wide, both hold for a die of 316.4 × 506.3 um, with
partition cores of 220.8 × 57.9 um and an east region 84.8 um wide. The
builds of this revision use a partition core of 210.8 × 59.4 um (59.2%
final in P10) and a die of 293.8 × 518.4 um (1.76 times as tall as wide,
59.7% east of the column in T10). The outline has not been applied to the
layout, since that changes every placement and the clock trees with it.

4.10 Static IR drop
-------------------

The limit is 3% of the supply per rail. The drop inside a partition adds to
the drop of the top grid at its supply pins, so the limit is shared out:
1% inside each partition and 2% at the top. The top takes the larger share
because its grid carries the current of all eight partitions as well as
that of the top logic and the memories (3 mW per ``fakeram_256x64`` and
1 mW per ``fakeregfile_32x46``, 56 mW in all).

4.11 Boundary timing
--------------------

The margins at the block boundary follow from the budgets in the GMP
ingress integration notes, section 3. A line input arrives 370 ps into a
929.8 ps cycle and is registered at the pins, which leaves about 500 ps
after uncertainty. ``cell_data`` leaves the output register in the east
strip, and ``cell_ready`` has 1,000 − 455 − 27 ps less setup, about 480 ps,
to reach the enables of the 512-bit output register and the pool. Its
buffer tree takes about 300 ps (estimate). The APB ports keep about 2 ns
inside the block. The partition's ``crst_n`` and ``prst_n`` pins are timed
inputs driven by the last stage of the top's synchronizers. Their budgets at
the partition pin are 0.5 ns of the ``cclk`` period and 1.0 ns of the
``pclk`` period, which cover a route across the die (about 800 um) and leave
the partition 473 ps and 2.88 ns.

5 Floorplan
===========

The outline is a rectangle 1.6 times as tall as wide. The partitions stack
in one column on the west edge, port 0 at the south, with channels of at
most 10 um between them (4 um planned). Slice p lies east of partition p at
the same height, so the data of each port flows straight east: partition,
bank A (mirrored, pins to the east), slice logic and stamp RAM, bank B
(pins to the west), and the output strip along the east edge. Two banks and
a stamp RAM take 2 × 16.72 + 6.08 = 39.5 um of the 74 um row, which leaves
about 34 um for slice logic and the output strip.

The line ports of port p lie on the west edge beside partition p, 61 pins
per port (488 in all). The cell bus and ``cell_ready`` (514 pins) lie on the
east edge. APB, scan, ``cclk``, ``pclk``, ``tclk``, ``crst_n``, ``prst_n``,
``test_mode`` and ``scan_en`` (164 pins) lie on the north edge. The
partition has its 61 line pins on its west edge and its other 197 pins on
its east edge, facing slice p.

Partitions route signals on M1 to M6 and the top on M1 to M7. The top grid
joins each partition on its top strap layer.

6 Clock trees and hold
======================

The clock trees are built to the targets of the following table. ``cclk``
and ``pclk`` count their insertion and skew through the hierarchy, so the
top tree is balanced to the internal latency of the partitions from their
timing views. The setup uncertainty of ``tclk`` is set here, because no
target is given for it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Insertion, max
     - Skew, max
     - Setup uncertainty
     - Hold uncertainty
   * - ``lclk<p>``
     - 350 ps
     - 80 ps per domain
     - 28 ps
     - 10 ps
   * - ``cclk``
     - 595 ps
     - 100 ps
     - 27 ps
     - 10 ps
   * - ``pclk``
     - 595 ps
     - 100 ps
     - 120 ps
     - 10 ps
   * - ``tclk``
     - 595 ps
     - as the tree it drives
     - 100 ps
     - 10 ps

Setup is timed at SS (0.63 V, 100 °C) with 5% OCV, and hold at SS, TT and
FF in both modes. The SRAM views are typical only, so the figures that rest
on them are estimates, and they carry a 10% derate.

The SRAM clock pins are taken off the macro tree and clocked ahead of the
registers that launch into them. An RVT launch flop gives about 31 ps of
clock-to-Q at FF, and the memory needs 50 ps of input hold plus 10 ps of
uncertainty, so the clock must lead by at least 29 ps. The plan takes 45 ps
at FF, which is about 80 ps at SS because buffer delay at FF is about 0.55
of that at SS. The tree thus meets the memory hold without buffers on the
2,016 memory inputs, and the read paths gain setup. The SRAM pins are an
intended offset and are reported apart from the register skew.

In mode shift, the partition's ``tclk`` pin buffer drives its three
multiplexers. Its ``lclk`` tree holds most of the flops and is about 270 ps
deeper than its ``cclk`` and ``pclk`` trees at SS, so a chain of buffers
ahead of the ``tclk`` input of ``u_cclk_mux`` and of ``u_pclk_mux`` brings
the mean ``tclk`` arrival of all three trees together at SS. The chains
stand on the test inputs alone, so mode func is unchanged, and buffer delay
scales between corners as the trees do. The partition is checked in shift
with ``tclk`` on its ``tclk`` pin alone. At the top, ``tclk`` reaches each
partition's ``tclk`` pin through a branch that brings the partition's trees
to the arrival of the top's own trees. The top sizes a chain of buffers
ahead of each ``tclk`` pin at SS from the clock-tree paths of the
partition's slow views: ``cclk`` and ``pclk`` from its functional view, and
``tclk`` from a shift view that the partition writes at SS for this alone.
``scan_en`` reaches each partition through a direct feed of its own, like
``tclk``. Hold buffers must stay under 8%
of the cell area in the partition and under 10% at the top. SLVT cells stay
at or under 35% of the cells.

7 Test
======

The block has full scan with muxed scan flops (SDFH), clock gates with a
test enable, and synchronous resets. Each partition has four chains and the
top six, none over 2,000 flops. Chains 0 to 31 belong to the partitions
(chains 4p to 4p+3 to port p) and chains 32 to 37 to the top. Chains are
ordered by clock domain, a lockup latch (DLLx1) stands wherever a chain
passes from one tree to another, and no chain ends on the first stage of a
synchronizer. The scan flops have only an inverted output, so the chain
description records the inversions for the shift simulation.

8 Verification plan
===================

The specification and the reference model come before the RTL. The model
(``model/gmp_model.py``) is checked by ``tests/test_gmp_model.py`` in CI
against hand-worked cases: CRC values against an independent bit-serial
division, the closed-form GMP decision against the accumulator form, client
byte order for 1, 2, 3 and 32 slots, a cell header, and the figures of
section 4.

The self-checking top-level testbench ``tb/gmp_ingress_tb.sv`` is written
from the interface specification and tests all eight partitions in place.
Its runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Traffic
     - Passes when
   * - ``test=workload``
     - 256 ODU0s at Cm 14,097, in phase, all clocks at their periods
     - No word or cell dropped. Prints ``FIGURE cell_load_pct``, at least
       70.5
   * - ``test=latency``
     - One ODU0 cell, then a lone 32-slot tributary, on an idle block
     - Prints ``FIGURE uncontended_latency_cycles``, at most 15
   * - ``test=multislot``
     - Tributaries of 1, 2, 8, 21, 22 and 32 slots and a mixed map
     - All cells match byte for byte
   * - ``test=jc_errors``
     - CRC-8 errors, a Cm above P, CRC-5 errors
     - Cm kept, counters exact, data unchanged
   * - ``test=multiframe``
     - Cm changes, an early ``line_mfs``, ΣCnD changes with one CRC-5 error
     - Stamps and data match
   * - ``test=backpressure``
     - Random gaps in ``cell_ready``
     - All cells match, order per tributary kept
   * - ``test=overflow``
     - ``cell_ready`` held low, then a slow ``cclk``
     - RING_DROPS and FIFO_DROPS count, later cells intact and in order
   * - ``test=apb``
     - All registers of both levels, refused writes, unmapped addresses
     - Read data and ``pslverr`` exact, ``pready`` always 1
   * - ``test=reset_line``
     - Line reset of one port in mid-traffic
     - Sequence restart, other ports unaffected, first APB access served
   * - ``test=reset_core``
     - Core reset in mid-traffic, then core resets of 4 to 128 ``cclk``
       cycles under 32 ODU0s at Cm = P
     - Sequence restart, stamps continue, first APB access served,
       FIFO_DROPS 0 after every reset
   * - ``test=reset_apb``
     - APB reset in mid-traffic
     - Ports disabled, registers at reset, first APB access served

A directed testbench (``make reset-skew``) releases the APB and core resets
with one synchronizer stage resolving an edge late, and checks the first
access after the reset and that every partition's resets match the top's.
Beside the testbenches, a scan shift simulation passes a pattern through each
chain, a short four-state simulation shows no unknown control output after
reset, and flat timing covers paths across the hierarchy. Project scripts
report utilization per level, hold-buffer area with the hold slack at TT,
the SLVT share, clock insertion and skew per domain, and chain lengths after
scan insertion. The flop count of each level is taken at its first
synthesis.
