===================================
GMP ingress interface specification
===================================

1 Design
========

``gmp_ingress`` is the ingress block of a fabric OTN switch. It takes eight
OTU3-rate line streams, each carrying 32 tributary slots, removes the GMP
stuff of each tributary and sends the client bytes to the fabric as 64-byte
cells on one 512-bit valid/ready bus.

Each line stream enters a partition ``gmp_port`` (instances
``u_port0`` to ``u_port7``). The partition checks the justification control
(JC) bytes, decides for each byte position whether it carries data or stuff,
packs the data bytes of each tributary into 64-bit words in client byte order
and passes the words into the core clock domain. The top writes the words
into a two-cell ring per slot, builds each completed cell with an 8-byte
header and sends it on the cell bus. An APB3 slave holds the slot maps, the
enables and the error counters of both levels.

Each tributary is GMP-mapped into consecutive slots of one port. A
tributary of M slots (M = 1 for ODU0, more for ODU1, ODU2 and ODUflex) uses
GMP words of M bytes. AMP-mapped tributaries are not supported.

2 Ports
=======

2.1 Block ports
---------------

The block ports are listed in the following table. In the port names, p
is the port number 0 to 7, and the line ports of port p are sampled on
``lclk<p>``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lclk<p>``
     - in
     - 1
     -
     - Line clock of port p
   * - ``lrst<p>_n``
     - in
     - 1
     - asynchronous
     - Line reset of port p, active low
   * - ``line<p>_valid``
     - in
     - 1
     - ``lclk<p>``
     - A beat is present
   * - ``line<p>_slot``
     - in
     - 5
     - ``lclk<p>``
     - Tributary slot of the beat
   * - ``line<p>_data``
     - in
     - 40
     - ``lclk<p>``
     - Five bytes of the slot, byte 0 at bits 39:32
   * - ``line<p>_mfs``
     - in
     - 1
     - ``lclk<p>``
     - Multiframe start, on a beat of slot 0
   * - ``line<p>_jc_valid``
     - in
     - 1
     - ``lclk<p>``
     - A JC byte is present in this cycle
   * - ``line<p>_jc_slot``
     - in
     - 5
     - ``lclk<p>``
     - Slot of the JC byte
   * - ``line<p>_jc_index``
     - in
     - 3
     - ``lclk<p>``
     - JC byte number, 1 to 6
   * - ``line<p>_jc``
     - in
     - 8
     - ``lclk<p>``
     - JC byte
   * - ``cclk``
     - in
     - 1
     -
     - Core clock
   * - ``crst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``cell_valid``
     - out
     - 1
     - ``cclk``
     - A cell is presented
   * - ``cell_data``
     - out
     - 512
     - ``cclk``
     - The cell, byte 0 at bits 511:504
   * - ``cell_ready``
     - in
     - 1
     - ``cclk``
     - The fabric takes the cell at this edge
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``prst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB3 byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB3 write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB3 read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - 0 while the APB logic is in reset, else 1
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Refused access
   * - ``tclk``
     - in
     - 1
     -
     - Test clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``tclk`` for all flops
   * - ``scan_en``
     - in
     - 1
     - ``tclk``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38 each
     - ``tclk``
     - Scan chains 0 to 37

2.2 Partition ports
-------------------

``gmp_port`` carries the line ports of section 2.1 without the port number
(``lclk``, ``lrst_n``, ``line_valid`` and so on). It also has ``cclk``,
``pclk``, ``tclk``, ``crst_n`` and ``prst_n`` as synchronized by the top
(section 3.3), ``test_mode``,
``scan_en``, four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``), an APB3
slice with an 8-bit ``paddr``, and the word interface. With ``test_mode``
at 1 every flop of the partition is clocked from its ``tclk`` pin, and its
``lclk``, ``cclk`` and ``pclk`` pins are not used. The word interface is
listed in the following table. All its signals belong to ``cclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``wd_valid``
     - out
     - 1
     - A word is presented
   * - ``wd_ready``
     - in
     - 1
     - The top takes the word at this edge
   * - ``wd_data``
     - out
     - 64
     - The word, first client byte at bits 63:56
   * - ``wd_trib``
     - out
     - 5
     - Tributary number t
   * - ``wd_cell``
     - out
     - 6
     - Ring location L of the cell
   * - ``wd_index``
     - out
     - 3
     - Word index in the cell, 0 to 6
   * - ``wd_wrap``
     - out
     - 1
     - L is the last ring location of the tributary
   * - ``wd_seq``
     - out
     - 7
     - Sequence number of the cell
   * - ``wd_stamp``
     - out
     - 16
     - Stamp of the cell, meaningful with word index 6
   * - ``wd_flush``
     - out
     - 1
     - The cell path of the port is being cleared

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

All clocks are asynchronous to each other. Their rates are given in the
following table, with the period that timing and the testbench use.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Clock
     - Rate
     - Period
     - Domain
   * - ``lclk0`` to ``lclk7``
     - 1,075.46 MHz, ±20 ppm
     - 0.9298 ns
     - Line side of one partition, crossing FIFO write side
   * - ``cclk``
     - 1,000 MHz
     - 1.000 ns
     - Top, crossing FIFO read side, word interface
   * - ``pclk``
     - 250 MHz
     - 4.000 ns
     - APB registers of both levels
   * - ``tclk``
     - 100 MHz
     - 10.00 ns
     - All flops in mode shift

3.2 Modes
---------

The block has two modes, set as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - Each domain on its clock
   * - shift
     - 1
     - 1 while shifting
     - ``tclk`` clocks all flops through the clock multiplexers

``test_mode`` is static within a mode. In mode func, ``scan_in`` is unused
and ``scan_out`` has no meaning.

3.3 Resets
----------

``lrst<p>_n``, ``crst_n`` and ``prst_n`` are active low and asynchronous at
the pins. Each one is synchronized by two flops into the domain that uses
it and then acts as a synchronous reset. ``crst_n`` and ``prst_n`` are
synchronized once, in the top, and every partition takes the synchronized
resets, so the top and all partitions enter and leave each reset at the
same edge. Assertion and release take effect at the second edge of the
domain clock after the pin changes, the edge that samples the pin counting
as the first. ``pready`` follows at once, and registered outputs such as
``cell_valid`` one edge later. The domain clock must run while its reset is
asserted. A domain is said to be in reset from that second edge after
assertion until the second edge after release. What a reset of one domain alone does is given in section 9.

4 Line interface
================

4.1 Beats and rounds
--------------------

A beat is a cycle of ``lclk`` with ``line_valid`` = 1. It carries five bytes
of slot ``line_slot``. Byte 0 is ``line_data[39:32]`` and is the first in
time. Byte 4 is ``line_data[7:0]``. The framer drives the line ports from
``lclk``.

Slots follow the cyclic order 0, 1, ..., 31, 0, ... One pass over slots 0 to
31 is a round. Idle cycles (``line_valid`` = 0) may appear anywhere. The line
has no ready signal, so beats that arrive while the port is disabled or in
line reset are lost.

4.2 Slot map and tributaries
----------------------------

The registers SLOT_ACTIVE and SLOT_FIRST (section 7.3) hold one bit per
slot. An active slot s starts a tributary when SLOT_FIRST[s] = 1, when s = 0,
or when slot s−1 is inactive. A tributary consists of its starting slot and
the active slots that follow it, up to the next start or inactive slot. Its
number t is its first slot, and its size M (1 to 32) is its slot count. The
relative slot of a beat is k = slot − t. Beats of inactive slots are
ignored.

4.3 Multiframe position and GMP decision
----------------------------------------

``line_mfs`` = 1 on a beat of slot 0 starts a multiframe. It is ignored on
any other beat. The round counter pos is 0 in the round started by
``line_mfs`` and increments after each beat of slot 31, active or not. A
nominal multiframe has 3,047 rounds. ``line_mfs`` may come early, which
restarts the multiframe, or late. After the port is enabled, no word is data
until the first ``line_mfs``.

Word i (i = 0 to 4) of a tributary in a round is the M-byte GMP word made of
byte i of each of its M beats in that round. Its position in the multiframe
is j = 5·pos + i + 1, and the multiframe has P = 15,232 word positions.
With the tributary's Cm in force, a word is data when j ≤ P and
(j·Cm) mod P < Cm, and stuff otherwise. A word with j > P is neither data
nor counted. Cm = 0 gives no data and Cm = P gives data in all positions up
to P.

4.4 Client byte order
---------------------

The client bytes of a tributary in one round are its data words in
increasing i. Within a word they are byte i of the beats of slots t, t+1,
..., t+M−1, in that order. Rounds follow each other in order. For example,
a tributary of two slots with all words data delivers byte 0 of slot t,
byte 0 of slot t+1, byte 1 of slot t, and so on to byte 4 of slot t+1.

4.5 Justification control
-------------------------

In a cycle with ``line_jc_valid`` = 1, ``line_jc`` is JC byte
``line_jc_index`` of slot ``line_jc_slot``. The sideband is independent of
the beats: a JC byte may come with or without a beat, and beside a beat of
any slot, because the framer gathers five bytes of a slot before it sends a
beat and cannot hold the JC bytes back to that slot's beat. ``line_slot``
plays no part in it. The JC bytes of multiframe k, which carry the Cm for
multiframe k+1, come after round 0 of multiframe k and before the
``line_mfs`` beat of multiframe k+1. Every tributary has thus had its first
beat of the multiframe before its JC bytes arrive, which holds for a framer
because the JC bytes of slot s travel in frame s of the multiframe. Only the JC bytes of the last slot of
a tributary are used. JC bytes on other slots, on inactive slots and with
index 0, 6 or 7 are ignored. JC3 follows JC1 and JC2 of its slot, and the
bytes JC1 to JC3 of one slot arrive before JC1 of another slot. JC5 follows
JC4 of its slot in the same way. The layout of the JC bytes is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Byte
     - Bits 7 to 0
     - Note
   * - JC1
     - Cm[13:6]
     -
   * - JC2
     - Cm[5:0], II, DI
     - II and DI are carried and ignored
   * - JC3
     - CRC-8 of JC1 and JC2
     - Generator x^8 + x^3 + x^2 + 1 (0x0D), over 16 bits
   * - JC4
     - D[9:5], C5[4:2]
     - D is the 10-bit running sum ΣCnD
   * - JC5
     - D[4:0], C5[1:0], 0
     -
   * - JC6
     - reserved
     - Ignored

C5 is the CRC-5 of D[9:0] with generator x^5 + x + 1 (0x03). All CRCs of
the block start from 0, take the most significant bit first and have no
final inversion.

4.6 Acceptance of Cm and ΣCnD
-----------------------------

A JC3 is checked when the latest JC1 and the latest JC2 of the current
multiframe both came from its slot. Otherwise it is ignored and not counted.
A ``line_mfs`` discards the JC1 and JC2 held before its beat, so a JC3 on
that beat is ignored. A checked Cm is accepted when the CRC-8 matches and
Cm ≤ P, and then becomes the Cm in force of the tributary from the next
``line_mfs``. A later accepted Cm before that ``line_mfs`` replaces it. A
mismatch or a Cm above P increments CM_ERRORS, and the tributary keeps its
Cm. After the port is enabled, the Cm in force is 0 until a Cm is accepted
and a ``line_mfs`` follows.

A JC5 is checked when the latest JC4 came from its slot. D is accepted when
C5 matches, and a mismatch increments CND_ERRORS. The first accepted D of a
tributary after the port is enabled only sets its reference. Each later
accepted D adds (D − reference) mod 1,024 to a pending change and becomes
the reference. Several changes in one multiframe add up modulo 1,024. The
pending change is added to the phase count with the first beat of the
tributary in round 0 of the next multiframe (section 5.1).

A check uses the held bytes up, so a later JC3 without a new JC1 and JC2, or
a later JC5 without a new JC4, is ignored and not counted. Before the first
``line_mfs`` after the port is enabled, JC bytes are checked as in a
multiframe.

5 Words and cells
=================

5.1 Phase count
---------------

Each tributary has a 16-bit phase count that wraps. Each beat of the
tributary adds its number of data words, that is one byte per data word.
The pending ΣCnD change is added as stated in section 4.6. The phase count
clears when the port is enabled and on a line reset.

5.2 Words
---------

The client bytes of a tributary are packed in client order into 64-bit
words, the first byte at bits 63:56. A word is complete after 8 bytes, and
the remaining bytes stay with the tributary for its next word. The stamp of
a word is the phase count after the round that delivered the last byte of
the word.

5.3 Cells, ring locations and sequence numbers
----------------------------------------------

Seven consecutive words of a tributary form a cell, with word index 0 to 6.
The stamp of a cell is the stamp of its word 6.

A tributary t of M slots owns the 2M ring locations L = 2t to 2(t+M)−1,
where L = {slot, half} has 6 bits. The first cell after the port is enabled
or after a cell-path clear (section 9.1) goes to L = 2t, and each next cell
to L+1. Location 2(t+M)−1 is marked wrap and is followed by 2t again.

The 7-bit sequence number of a tributary is 0 for the first cell after
enable or a cell-path clear, and increments by one per cell with wrap from
127 to 1. Sequence 0 therefore marks a restart of the tributary, and a gap
in 1 to 127 marks lost cells.

5.4 Word interface timing
-------------------------

A word crosses the partition boundary at a ``cclk`` edge with ``wd_valid``
and ``wd_ready`` both 1. ``wd_valid``, ``wd_flush`` and the word fields are
driven from ``cclk`` flops and are held until the word is taken.
``wd_valid`` is 0 while ``wd_flush`` is 1. The top keeps ``wd_ready`` at 1
except while it is in ``cclk`` reset. All fields are carried on each word,
and ``wd_stamp`` is meaningful at word index 6.

5.5 Partition transit
---------------------

A word leaves the partition no earlier than (6 + floor(q/8)) ``lclk`` periods
plus 2 ``cclk`` periods after the ``lclk`` edge that registered the beat of
its tributary's last slot in the round that carries its last byte. Here q is the index, from 0, of that byte among the
data bytes of its tributary in that round. The testbench uses this bound to
place the partition exit in time, because the word interface is not visible
at the block ports.

6 Cell bus
==========

6.1 Cell format
---------------

A cell on ``cell_data`` is 64 bytes. Byte 0 is at bits 511:504 and byte 63
at bits 7:0. The bytes are laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Byte
     - Content
     - Note
   * - 0
     - port[2:0], trib[4:0]
     - Port number and tributary number t
   * - 1
     - 0, seq[6:0]
     - Sequence number
   * - 2
     - stamp[15:8]
     - Stamp of the cell
   * - 3
     - stamp[7:0]
     -
   * - 4 to 6
     - 0
     -
   * - 7
     - CRC-8 of bytes 0 to 6
     - Generator x^8 + x^2 + x + 1 (0x07)
   * - 8 to 63
     - words 0 to 6
     - Each word with its bits 63:56 first

6.2 Transfer
------------

A cell is transferred at a ``cclk`` edge with ``cell_valid`` and
``cell_ready`` both 1. ``cell_valid`` and ``cell_data`` are held until then.
``cell_ready`` may be low for any time. ``cell_valid`` is 0 from the third
``cclk`` edge after ``crst_n`` falls until the reset ends.

6.3 Order and latency
---------------------

Cells of one tributary leave in sequence order. The order between
tributaries, including tributaries of the same port, is free and must not
be assumed by a checker.

Without contention, that is with the rings, the cell scheduler and the bus
otherwise idle and ``cell_ready`` at 1, ``cell_valid`` rises with a cell at
most 15 ``cclk`` cycles after the last word of the cell leaves its
partition.

7 Registers
===========

7.1 Access
----------

The APB3 slave runs on ``pclk``. Outside reset ``pready`` is 1, so each
access takes one setup and one access phase. While the APB logic is in reset
``pready`` is 0, so an access started then waits in its access phase and
completes in the first cycle after the reset has ended. Read data and ``pslverr`` are
registered in the setup phase (``psel`` = 1, ``penable`` = 0) and presented
in the access phase. While the APB logic is in reset they are registered
again in every cycle of a waiting access, so the access completes with the
read data and ``pslverr`` of the last reset cycle. A write takes effect at the edge that ends the access
phase (``psel``, ``penable`` and ``pwrite`` all 1). ``prdata`` is meaningful
only in the access phase of a read. ``pslverr`` is 0 while the APB logic is
in reset and no access is in progress.

``pslverr`` is 1 for an address without a register, a write to a read-only
register, and a write to SLOT_ACTIVE or SLOT_FIRST while CTRL.ENABLE = 1 or
STATUS.LINE_ENABLED = 1. A refused write changes nothing. A read of an
address without a register returns 0. Registers lie at addresses with
``paddr[1:0]`` = 0, and any other address has no register. Bits outside the
fields read 0 and are ignored on a write.

7.2 Address map
---------------

With ``paddr[11]`` = 0, ``paddr[10:8]`` selects port p and ``paddr[7:0]``
is the offset of a port register (section 7.3), so port p lies at 0x100·p.
With ``paddr[11]`` = 1 the top registers of section 7.4 are addressed.

7.3 Port registers
------------------

Each port has the registers of the following table. The offsets are from
0x100·p.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - [0] ENABLE
   * - 0x04
     - STATUS
     - ro
     - 0x2
     - [0] LINE_ENABLED, ENABLE as seen by the line side.
       [1] FLUSHING, the cell-path clear is in progress.
       A line or core reset leaves LINE_ENABLED as it is and sets FLUSHING
       while the clear lasts
   * - 0x08
     - SLOT_ACTIVE
     - rw
     - 0
     - [31:0] one bit per slot
   * - 0x0C
     - SLOT_FIRST
     - rw
     - 0
     - [31:0] one bit per slot
   * - 0x10
     - CM_ERRORS
     - ro
     - 0
     - [15:0] refused Cm (CRC-8 mismatch or Cm > P), saturating
   * - 0x14
     - CND_ERRORS
     - ro
     - 0
     - [15:0] ΣCnD CRC-5 mismatches, saturating
   * - 0x18
     - FIFO_DROPS
     - ro
     - 0
     - [15:0] words dropped at the crossing FIFO, saturating

LINE_ENABLED is ENABLE passed to ``lclk`` and back to ``pclk``. FLUSHING is
the cell-path clear of section 9.1 as seen from the ``cclk`` side, passed to
``pclk``. The line side reads SLOT_ACTIVE and SLOT_FIRST
only while it is enabled, which is why a map write is refused until both
ENABLE and LINE_ENABLED are 0. To change a map, ENABLE is written 0,
LINE_ENABLED is polled until it reads 0, the map is written and ENABLE is
written 1.

The three counters are kept in ``lclk`` and stop at 0xFFFF. They clear on a
line reset of their port and when the port is enabled, but not on a
``pclk`` reset. They reach ``pclk`` as a snapshot that is taken in ``lclk``
and passed by a request and acknowledge handshake, so a read returns a value
that the counter has held. A counted event, or the clear on enable, is
visible to a read whose setup phase starts 8 ``pclk`` cycles and 8 ``lclk``
cycles or more after the beat or word that caused it, and at the rated
clocks of section 3.1 to one whose setup phase starts 5 ``pclk`` cycles or
more after the ``lclk`` edge that takes that beat or word.

A line reset clears the ``pclk`` copy of the counters as well. A read whose
setup phase starts 3 ``lclk`` cycles and 5 ``pclk`` cycles or more after
``lrst<p>_n`` is sampled low returns 0, during the reset and after it until
the counters count again, so the first access after the reset (section
9.6) reads 0 once the reset has lasted that long. A read whose setup phase
starts earlier returns 0 or a value that the counter held in the 5 ``pclk``
and 5 ``lclk`` cycles before ``lrst<p>_n`` is sampled low. The handshake
starts again 20 ``lclk`` cycles after the reset has ended, so an event
counted in those cycles is visible to a read whose setup phase starts 24
``lclk`` cycles and 3 ``pclk`` cycles or more after the reset has ended.

7.4 Top registers
-----------------

The top registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x800
     - ID
     - ro
     - 0x474D5031
     - [31:0] constant
   * - 0x804
     - CELL_COUNT
     - ro
     - 0
     - [15:0] cells transferred on the cell bus, wraps
   * - 0x810 + 4·p
     - RING_DROPS_p
     - ro
     - 0
     - [15:0] cells dropped in the ring of port p, saturating

CELL_COUNT and RING_DROPS are kept in ``cclk`` and clear on a ``cclk``
reset. The rules of section 7.3 apply to them with ``cclk`` in place of
``lclk``, the cell transfer or the dropped word as the event, and a ``cclk``
reset in place of a line reset.

8 Errors and overflow
=====================

8.1 JC errors
-------------

A refused Cm or ΣCnD changes nothing but its counter (section 4.6). Data
keeps flowing with the Cm in force, and the phase count keeps its pending
change. A Cm above P is refused like a CRC error, so a client that would
need more than P words per multiframe is not carried.

8.2 Crossing FIFO overflow
--------------------------

Each partition crosses its words through a FIFO of 12 entries. A word that
finds the FIFO full is dropped and counted in FIFO_DROPS. The cell that lost
the word still completes if its word 6 arrives, and is then sent with a
correct header and undefined content in place of the lost word. If word 6
itself is lost, the cell is not sent and its sequence number is missing.
Later cells of the tributary are correct and in order.

8.3 Ring overflow
-----------------

A ring location is pending from the arrival of word 6 of its cell until the
last word of the cell has been read for the bus. A word that arrives for a
pending location is dropped, and so are the following words of that cell up
to its word 6. Each such cell counts once in RING_DROPS_p and its sequence
number is missing on the bus. With ``cell_ready`` at 1 and every clock at
its rate, no cell is dropped for any slot map and any Cm up to P. Later
cells of the tributary are intact and in order.

8.4 Refused register accesses
-----------------------------

The cases of section 7.1 give ``pslverr`` = 1 in the access phase, change
no register and return 0 for reads of an address without a register.

9 Resets, enable and disable
============================

9.1 Cell-path clear
-------------------

The cell path of a port consists of the packer residues, the cell
segmenter (word index, ring location, sequence number), the crossing FIFO
and the rings of the port in the top. It is cleared as one unit through a
request and acknowledge handshake between ``cclk`` and ``lclk``. The clear
is held while any of its causes is present:

* the line side of the port is in reset,
* the port is disabled as seen by the line side,
* the ``cclk`` side of the partition is in reset.

During the clear, FLUSHING and ``wd_flush`` are 1, the partition offers no
word and the top clears the rings of the port. Both FIFO pointers return to
their start value once both sides hold the clear. A cause seen by the line
side clears the line side at once. A ``cclk`` reset reaches the line side
through the clear request, so the line side can still write words to the
FIFO for up to 3 ``cclk`` and 3 ``lclk`` cycles after ``crst_n`` is sampled
low. The clear discards those words and does not count them. Words that the
line side produces during the clear are discarded before they reach the
FIFO and are not counted either. When no
cause remains, the clear ends and the next cell of each tributary starts at
word 0 of location 2t with sequence number 0. Its first byte is the first
byte that the packer delivers after the clear. Which client byte that is
depends on the timing of the clear, and a checker must find it from the
data. From there on the bytes follow client order without a gap.

A cell that was complete in the ring when the clear began may or may not be
sent. A cell that is sent is complete and correct, and leaves before any
cell of the port that follows the clear.

9.2 Line reset
--------------

``lrst<p>_n`` alone clears the whole line side of port p: the Cm values, the
JC bytes held, the ΣCnD references and pending changes, the multiframe
position, the phase counts and the three counters. It also clears the cell
path of the port (section 9.1). After release the port behaves as after
enable (sections 4.6 and 5.3). The counters read 0 from the time given in
section 7.3, through the reset and after it until they count again. The
registers keep their values, so a port
that was enabled runs again without an APB access. The other ports and the
cell bus are not affected.

9.3 Core reset
--------------

``crst_n`` alone clears the ``cclk`` logic of the top, that is the rings,
the cell scheduler, the output register, CELL_COUNT and RING_DROPS_p.
``cell_valid`` is 0 from the third ``cclk`` edge after ``crst_n`` falls
until the reset ends. A cell on the bus when ``crst_n`` falls may still be
transferred at the first three ``cclk`` edges after the fall, and then
counts as delivered. All ports clear their cell paths (section 9.1), so all tributaries restart at sequence number 0. The line
side keeps running with its Cm, positions, ΣCnD references and phase counts,
so stamps continue without a step. Words produced while the clear lasts
are discarded and not counted. Words that the line side writes before the
clear reaches it (section 9.1) are discarded by the clear and are not
counted either. CELL_COUNT and RING_DROPS_p read 0 from the time given in
section 7.4, through the reset and after it until they count again.

9.4 APB reset
-------------

``prst_n`` alone returns CTRL, SLOT_ACTIVE and SLOT_FIRST to their reset
values, the maps as described below. The counters of both levels keep their
values. All ports are therefore disabled, which clears their line sides and cell paths as in
section 9.5. ENABLE clears at once, but SLOT_ACTIVE and SLOT_FIRST of a port
keep their values until its LINE_ENABLED reads 0 and return to 0 only then,
because the line side reads the map until it has seen the disable. A read of
the map in that window returns the held value, and an ENABLE written 1
reaches the line side only after the map has cleared. The synchronizer that
returns LINE_ENABLED is not cleared by ``prst_n``. The line side stops at a
beat boundary. The port counters keep their values until the port is
enabled again. Their ``pclk`` copy is not cleared by ``prst_n``, so they can
be read throughout the reset. The top ``cclk`` logic keeps
running, so cells already queued in the top are still sent and CELL_COUNT
keeps counting.

9.5 Disable and enable
----------------------

Writing CTRL.ENABLE = 0 disables the port as soon as the line side sees it.
From then on its beats are ignored, its line side is held clear and its cell
path is cleared (section 9.1). Writing ENABLE = 1 starts the line side from
its cleared state, with the counters at 0, Cm = 0 and no position until the
next ``line_mfs``. The line side stays clear until the cell-path clear has
completed at both ends, that is until the handshake has returned and the top
has seen ``wd_flush``, even when ENABLE returns to 1 sooner. The first beats
after a fast re-enable can therefore be ignored for about 6 ``lclk`` cycles.
STATUS reads 0x1 (LINE_ENABLED 1, FLUSHING 0) once the line side runs. A
disabled port reads 0x2, since its clear is held (section 9.1).

The line side takes beats and JC bytes from 10 ``lclk`` cycles after the
write of ENABLE = 1 completes or ``lrst<p>_n`` is sampled high (later after
a fast re-enable), and ignores them from 2 ``lclk`` cycles after the write of
ENABLE = 0 completes. Between, either may happen.

9.6 First access after a reset
------------------------------

An APB access whose setup phase begins in the first ``pclk`` cycle after
any reset has ended is served normally. For ``prst_n`` the reset ends at the
second ``pclk`` edge after the pin rises, the edge that samples it counting
as the first (section 3.3). The top and every partition leave the ``pclk``
reset at that edge, so the access is served by every register of the block.
No access
completes while the APB logic is in reset, because ``pready`` is 0 then. An
access that was waiting completes once the reset has ended, with the
registers at their reset values, and a write in it takes effect. A read of a
counter in such an access returns its current value, and ``pslverr`` follows
section 7.1 for the address and direction of the access.

10 Contention and order
=======================

Where two requests meet on one address or resource, the outcome is as given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Word for a ring location that is still pending
     - The word and the rest of its cell are dropped, counted once
       (section 8.3)
   * - Word at a full crossing FIFO
     - The word is dropped and counted (section 8.2)
   * - Bank write and cell read of the same bank in one cycle
     - The write goes first and the read waits. Only latency is affected
   * - Several complete cells in the ring of one port
     - Read in completion order, oldest first, across tributaries.
       Completion is not visible at the ports, so a checker takes the order
       between tributaries as free (section 6.3)
   * - Several ports with a cell ready for the bus
     - Round robin over the ports. The order between ports is free
   * - ``cell_ready`` low
     - Cells wait in the top, and the rings fill until section 8.3 applies
   * - Map write while ENABLE or LINE_ENABLED is 1
     - Refused with ``pslverr`` = 1
   * - ENABLE written 0 and then 1 in consecutive accesses
     - The line side sees the disable, because each value lasts at least
       one ``pclk`` cycle, and the port restarts as in section 9.5
   * - JC1 or JC2 of another tributary's last slot before JC3
     - The later byte replaces the held one, so the earlier slot's JC3 is
       ignored and not counted
   * - Two accepted Cm in one multiframe
     - The later one goes in force at the next ``line_mfs``
   * - Two accepted ΣCnD values in one multiframe
     - Their changes add up modulo 1,024 (section 4.6)
   * - Counter read while the counter changes, a clear by reset or enable
       included
     - Old or new value, never a mix of the two
   * - Line reset, core reset and disable overlapping
     - One cell-path clear, held until the last cause ends
   * - ENABLE written 1 while FLUSHING is 1
     - The line side stays clear until the clear has completed at both
       ends, and then starts (section 9.5)

11 Reference model
==================

``model/gmp_model.py`` implements sections 4 to 6 without timing. It takes
the beats of one port with a slot map and returns the words and cells of
each tributary in order, and it formats cells as in section 6.1. It does not
model drops or resets.
