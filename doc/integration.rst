=============================
GMP ingress integration notes
=============================

1 Design
========

``gmp_ingress`` is delivered as one hard block in the ASAP7 PDK. It contains
eight placements of the hardened partition ``gmp_port`` (``u_port0`` to
``u_port7``), 16 ``fakeram_256x64`` banks and 8 ``fakeregfile_32x46`` stamp
RAMs, all from the kit. The outline is a rectangle 1.6 times as tall as
wide, with the partitions in one column on the west edge and the memories
and top logic to the east. The function is given in the GMP ingress
interface specification and the structure and budgets in the GMP ingress
block plan.

2 Hand-off views
================

Each level has a flow that runs synthesis and then the
stage scripts under ``flow/`` to the final stage. The views of a level are
written to ``build/<level>/final/``, where ``<level>`` is ``gmp_port`` or
``gmp_ingress``. ``make signoff`` rebuilds both levels from a clean checkout
and runs the sign-off checks. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File in ``build/<level>/final/``
     - Note
   * - Layout
     - ``<level>.gds``
     - The kit has no layout for the SRAMs, which stay as empty cells to be
       merged at chip level
   * - Abstract
     - ``<level>.lef``
     - Pins, obstructions and supply pins
   * - Timing model
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - One per corner, each written in a session with that corner alone.
       Each clock-to-output arc gives the latest arrival of all paths to
       the output, for setup
   * - Timing model for hold (partition)
     - ``gmp_port_slow_min.lib``, ``gmp_port_typical_min.lib``,
       ``gmp_port_fast_min.lib``
     - The same model with each clock-to-output arc moved to the earliest
       arrival (``scripts/min_view.py``), for hold. A timer that takes a
       min and a max library per corner reads both; one that takes a
       single library reads the model at SS and the ``_min`` view at TT
       and FF, as sign-off does
   * - Netlist
     - ``<level>.v``
     - After scan insertion and the final ECO
   * - Parasitics
     - ``<level>_<corner>.spef``
     - One per corner
   * - Constraints
     - ``<level>.sdc``, with the sources in ``constraints/<level>/``
     - ``func.sdc`` and ``shift.sdc``, one per mode

The scan chain description of each level (order, clock domain, length and
inversion of each chain) is written to ``build/<level>/scan_chains.json``.
The hold report per level comes from the hold-buffer script under
``scripts/``.

3 Pins and edges
================

The pins of the block are grouped by interface in the following table. The
budgets apply in mode func and are given against the clock named. In mode
shift all pins are timed at 4 ns each way against ``tclk``. Each pin is
timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 10 18

   * - Interface
     - Pins
     - Edge
     - Count
     - Budget
   * - Line port p
     - ``lclk<p>``, ``lrst<p>_n``, ``line<p>_valid``, ``line<p>_slot[4:0]``,
       ``line<p>_data[39:0]``, ``line<p>_mfs``, ``line<p>_jc_valid``,
       ``line<p>_jc_slot[4:0]``, ``line<p>_jc_index[2:0]``, ``line<p>_jc[7:0]``
     - west, beside partition p
     - 66 per port
     - input 370 ps against ``lclk<p>``
   * - Cell bus
     - ``cell_valid``, ``cell_data[511:0]``, ``cell_ready``
     - east
     - 514
     - 455 ps each way against ``cclk``
   * - APB3
     - ``pclk``, ``prst_n``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - north
     - 83
     - 1.8 ns each way against ``pclk``
   * - Core
     - ``cclk``, ``crst_n``
     - north
     - 2
     -
   * - Test
     - ``tclk``, ``test_mode``, ``scan_en``, ``scan_in[37:0]``,
       ``scan_out[37:0]``
     - north
     - 79
     - 4 ns each way against ``tclk``, mode shift

Port 0 is at the south end of the west edge. The line framer of each port
must sit next to its pins, because the 370 ps budget leaves no time for a
route across the die. The cell bus budget assumes a fabric interface across
the die. Pins on the west and east edges are planned on M4, and pins on the
north edge on M5. The block routes signals on M1 to M7, so the chip can
route over it from M8 up.

4 Clocks and modes
==================

The block has the clock pins of the following table. All clocks are
asynchronous to each other, and the block makes no assumption about their
phases.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Pin
     - Rate
     - Use
   * - ``lclk0`` to ``lclk7``
     - 1,075.46 MHz, ±20 ppm
     - Recovered clock of each line framer
   * - ``cclk``
     - 1,000 MHz
     - Core clock, also the clock of the cell bus
   * - ``pclk``
     - 250 MHz
     - APB clock
   * - ``tclk``
     - 100 MHz
     - Scan shift clock from the test controller

The mode is set by ``test_mode`` and ``scan_en`` as in the interface
specification, section 3.2. ``test_mode`` must be static within a mode and
``scan_en`` must be 0 in mode func. In mode shift, ``tclk`` replaces the
other clocks through the multiplexers inside the block, so the other clock
pins may run or stop. In mode func, ``tclk`` may toggle or be held. The
``cclk`` and ``pclk`` trees are balanced through the partitions inside the
block, and their insertion delay from the pin is planned at 595 ps at most.

5 Reset rules
=============

``lrst<p>_n``, ``crst_n`` and ``prst_n`` are active low and may be asserted
and released at any time, in any order and each one alone. The block
synchronizes each of them once into its domain, and all eight ports take
``crst_n`` and ``prst_n`` from the same synchronizers as the APB slave, so no
reset needs to be synchronous at the pin and no port leaves reset after the
APB slave. The rules are:

* the domain clock must run while its reset is asserted, because assertion
  is synchronized too,
* a reset must stay asserted for at least four cycles of its domain clock,
* ``lrst<p>_n`` affects port p only, ``crst_n`` the cell paths of all ports
  and the top ``cclk`` logic, and ``prst_n`` all registers, which disables
  all ports (interface specification, section 9).

After ``prst_n``, software must write the slot maps and enable the ports
again. After ``lrst<p>_n`` or ``crst_n``, the registers keep their values
and traffic resumes without an APB access, but each affected tributary
restarts its sequence numbers at 0, which the egress sees as a restart. An
APB access in the first ``pclk`` cycle after a reset ends is served
(interface specification, section 9.6). In mode shift the reset pins have
no effect on the chains.

6 Tributary mapping
===================

The block demaps GMP only. Each tributary must be GMP-mapped into
consecutive slots of one port, with its word size equal to its slot count.
The following cases are not supported:

* AMP-mapped tributaries, such as ODU1 in ODTU13 and ODU2 in ODTU23, whose
  JC bytes fail the Cm check in each multiframe,
* tributaries spread over slots that are not consecutive,
* a client that needs a Cm above P = 15,232, which is refused as a JC error.

The framer must send slots in cyclic order, put ``line_mfs`` on a beat of
slot 0, send the JC bytes of a tributary on its last slot, and keep the JC1
to JC3 bytes (and JC4 and JC5) of one slot together (interface
specification, section 4.5). Two adjacent tributaries are separated by
setting SLOT_FIRST on the first slot of the second.

7 Known limits
==============

The limits that integration must plan around are the following.

* The line has no backpressure. Beats that arrive while a port is disabled
  or in line reset are lost, and so are the words produced while its cell
  path is being cleared.
* A slot map can change only while its port is disabled, so a map change
  interrupts all tributaries of that port.
* The rings hold two cells per slot. At the load of 256 ODU0s,
  ``cell_ready`` held low for more than about 100 ``cclk`` cycles can drop
  cells, because an ODU0's ring location takes word 0 of the cell after next
  about 411 cycles after its own cell completed, and a port's in-phase cells
  take up to 288 cycles to read. Drops are counted per port in
  RING_DROPS_p.
* The crossing FIFOs are sized for ``cclk`` at 1,000 MHz. A slower ``cclk``
  drops words at full load, counted in FIFO_DROPS.
* Cells of different tributaries leave in no fixed order. Only the order
  within a tributary is kept.
* The latency bound of 15 ``cclk`` cycles holds without contention. Under
  load a cell may wait for the other cells of its port and for the bus.
* The port error counters saturate at 0xFFFF and clear only on enable or a
  line reset.
* The ASAP7 SRAM views are abstract and typical only, so the memory timing
  and the IR drop of the memories are estimates. A chip that uses real
  memories must rerun the memory paths with their views.
* The APB port holds ``pready`` at 0 while its logic is in reset, so an
  access started during a ``prst_n`` reset completes only after it.
* At the partition boundary, the line, APB and reset inputs need a hold time equal
  to the partition's internal clock latency, which the top's budget does
  not give yet. Until the two levels' budgets agree, the hand-off views
  must not be used for chip timing.
* The partition's timing models are written without the partition's
  derates and port loads, which write_timing_model sets aside (the model
  came out the same with the derates removed by hand), so the top's 5%
  derates apply once. Each model holds one table per arc: the
  clock-to-output arcs give the latest arrival at the output, the ``_min``
  views the earliest. The ``_min`` views come from a session of their own
  (``views.tcl`` with ``VIEW_MIN=1``), before any other timing query, and
  lie 13.9 to 20.5 ps before the model at FF (partition run P11); written
  after timing had run once, as in run P10, they had been about 6 ps late
  for hold. The setup and hold
  checks at the partition's inputs are written without the derates of the
  paths behind them, so hold at the partition's inputs reads a few per cent
  of its internal clock latency better at the top than flat. Both must
  therefore be judged flat as well, from the partition's netlist and
  parasitics.
* The partition's timing views are written in mode func. In mode shift
  its three trees take ``tclk`` from its own ``tclk`` pin, through its
  clock multiplexers, so no arc of the views starts or ends at that pin,
  and a top that times shift on the views does not see the capture paths
  between the partition and the top. These must be timed flat
  (``scripts/flat_timing.tcl``). Run T15 mended most of those from the
  ``wd_*`` outputs into the slices by delay chains, and run T16 set each
  partition's ``tclk`` pin against the top's cclk tree at SS, TT and FF
  (``flow/gmp_ingress/eco_tclk.tcl``, run three times by run T17, which
  brought the 26 trees within 100 ps at every corner). The line inputs,
  whose budgets count from the block's mean ``tclk`` arrival in shift,
  get delay cells at the top ahead of each partition's line pins, sized
  from flat timing (``flow/gmp_ingress/eco_line_hold.tcl``, run T18), and
  the last endpoints under +3 ps at some corner get delay cells at the top
  pin behind them, sized from flat timing as well
  (``flow/gmp_ingress/eco_flat_hold.tcl``, run T19, after which flat
  timing meets every slack in both modes at every corner). A new partition run changes each partition's delay from
  its ``tclk`` pin to its trees, which the top's ``tclk`` balance takes as
  a constant, so the balance must be measured and set again. In mode shift the views also clock the partition's APB pins from
  the top's pclk tree, which the partition itself does not do, so the top
  holds its pclk tree ahead of its cclk tree in shift.
* The partition has more flops (about 9,500) than its four scan chains of
  2,000 allow, so its chains are about 2,400 long. The tester's shift time
  grows accordingly.
* The sign-off state of each level is given in the README and under
  ``runs/``.
