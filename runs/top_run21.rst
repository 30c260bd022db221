========================================================================
gmp_ingress, twenty-first record: T26 continued from 5_4_eco_shift (T27)
========================================================================

Run T27 goes on from the databases of run T26 (``top_run20.rst``) up to
``5_4_eco_shift``, built on 2026-12-26 with ``make top THREADS=12`` on the
flow of 493daf4, the RTL of a65c33f and partition P13's views. The build
folder survived on the same machine; the stages up to ``5_4_eco_shift``
have the same inputs by content in every commit of this record, so make
did not run them again. Every start below was ``make`` at
``THREADS=12`` on the commit named, from the database named.

1 Starts
========

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - From
     - Stages run
     - End
   * - 1
     - 41dd730
     - ``5_4_eco_shift.odb`` (T26)
     - ``5_5_eco_skew``
     - make ended after the stage: its database came out identical to
       T26's, so the shift pass, whose stamp did not yet hold the new list
       of nets, was not run again (``top.mk`` then added the list to its
       inputs)
   * - 2
     - 41dd730
     - ``5_5_eco_skew.odb`` (start 1)
     - ``5_5_shift_pass`` to ``5_7_eco_scan_hold``
     - passed
   * - 3
     - 41dd730
     - ``5_7_eco_scan_hold.odb`` (start 2)
     - ``5_8_eco_corners``
     - stopped by the timer after the stage's hold step (STA-2300, a vertex
       level, after 136 cells added without a full retiming)
   * - 4
     - 6525d78
     - ``5_7_eco_scan_hold.odb`` (start 2)
     - ``5_8_eco_corners``
     - stopped by hand: over five minutes on the fourth of 281 endpoints
   * - 5
     - 6319118
     - ``5_7_eco_scan_hold.odb`` (start 2)
     - ``5_8_eco_corners``
     - stopped in its slew step (INF - INF, 'domain error') after its
       setup step had run through all 281 endpoints
   * - 6
     - 6f5e9fe
     - ``5_7_eco_scan_hold.odb`` (start 2)
     - ``5_8_eco_corners``, ``5_9_eco_scan_hold``
     - ``5_8`` passed (2,274 s); ``5_9`` stopped on its first new cell:
       the database refused ``scan_hold_1``, which ``5_7`` had placed
   * - 7
     - ef36a9c
     - ``5_6_eco_hold.odb`` (start 2)
     - ``5_7_eco_scan_hold`` (the script had changed) to
       ``5_17_eco_line_hold``
     - stopped in ``5_18_eco_flat_hold`` on an output port among its keys
       (section 4)

The stamps hash their inputs' content: start 7 ran ``5_7_eco_scan_hold``
again since its script had changed, with the same figures as start 2, and
``5_8_eco_corners`` again since ``eco_lib.tcl`` had changed, with the same
figures as start 6 to the last digit.

2 Stages
========

Stage figures in ps from the stage summaries (the flow's timing of each
stage's own database before its new extraction; ``shift`` rows in mode
shift). Route is the router's count of violations at the stage's end, a
dash where the stage did not route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (TNS)
     - Hold SS / FF
     - Route
     - Seconds
   * - ``5_5_eco_skew``
     - 68,568
     - -109.5 (-4,100)
     - -40.8 / -23.2
     - 0
     - 591
   * - ``5_5_shift_pass`` (shift)
     - 68,768
     - +471.6
     - -9.9 / -17.2
     - 0
     - 561
   * - ``5_6_eco_hold``
     - 68,914
     - -127.8 (-2,911)
     - -9.9 / -17.2
     - 0
     - 545
   * - ``5_7_eco_scan_hold`` (shift)
     - 68,919
     - +471.2
     - +1.0 / -4.3
     - 0
     - 502
   * - ``5_8_eco_corners`` (SS alone)
     - 69,057
     - -79.6 (-219)
     - +5.8 / -
     - 0
     - 2,497
   * - ``5_9_eco_scan_hold`` (shift)
     - 69,059
     - +479.2
     - +3.3 / +1.6
     - 0
     - 287
   * - ``5_10_eco_capture``
     - 69,938
     - -102.0 (-267)
     - +3.3 / -
     - 0
     - 537
   * - ``5_11_eco_capture_setup``
     - 69,932
     - -200.6 (-25,146)
     - +3.3 / -
     - 0
     - 463
   * - ``5_12_eco_corners`` (SS alone)
     - 69,968
     - -48.3 (-132)
     - +3.3 / -
     - 0
     - 1,775
   * - ``5_13_eco_scan_hold`` (shift)
     - 69,969
     - +474.4
     - +3.5 / +1.9
     - 0
     - 479
   * - ``5_14_eco_tclk`` (shift)
     - 69,981
     - +478.5
     - +3.4 / +1.8
     - 0
     - 467
   * - ``5_15_eco_tclk_trim`` (shift)
     - 69,988
     - +476.8
     - +3.6 / +1.9
     - 0
     - 456
   * - ``5_16_eco_tclk_trim2`` (shift)
     - 69,986
     - +476.8
     - +3.6 / +1.9
     - 0
     - 472
   * - ``5_17_eco_line_hold``
     - 70,398
     - -128.3 (-498)
     - +3.6 / -
     - 0
     - 475

3 What the stages did
=====================

``5_5_eco_skew`` delayed the clocks of 477 registers and clock gates, as
in T26, and listed 15,970 nets within 130 ps of a setup miss after its
extraction (``5_5_eco_skew.setup_nets``). ``5_5_shift_pass`` left those
nets alone and added 200 cells (T26: 215); on its database ``5_6_eco_hold``
read setup at -127.8 ps at SS (T26: -430.9 ps), so the 321 ps that T26's
shift pass had cost are not lost. ``5_6_eco_hold`` found 150 endpoints
under its hold margin and could add only one buffer without taking setup
(RSZ-0064).

``5_7_eco_scan_hold`` gave ``u_ingress_regs.u_ack_sync.stage1_q``, the
first stage of the synchronizer of the hold register's acknowledge, two
HB4xp67 cells at its data input (-111.5 / -71.6 ps in shift at SS / FF
before, +7.8 ps in its session after), and three scan inputs one each;
shift hold after its extraction read +1.0 / -4.3 ps at SS / FF.

``signoff run`` with ``--only slack`` on a copy of the top's
configuration that names ``5_7_eco_scan_hold.odb`` (start 2) as the
database read, with its own extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - -104.3 (214 endpoints; ``cell_ready`` to ``u_cell_out.g_pool[1]``'s gate enable)
     - -232.9 (the 512 line-port endpoints)
   * - func TT
     - +60.4
     - -179.4 (512 line ports and 2 more)
   * - func FF
     - +147.8
     - -154.2 (512 line ports and 60 more, up to -5.6 ps: data inputs of
       ``u_cell_out``'s pool and ``u_slice0.stamp_write_data_q`` from
       ``u_port0``)
   * - shift SS
     - +479.1
     - +1.0
   * - shift TT
     - +1,483.9
     - -3.2 (2 endpoints)
   * - shift FF
     - +2,088.2
     - -5.6 (60 endpoints, ``u_slice7.g_word[2].word_q[33]`` to
       ``u_cell_out.g_pool[0].entry_q[289]``'s data input and the like)

So signoff 1.6d, tried again on the repaired RTL, still reads the
line-port hold fault of its 'tool:' row: every line port misses hold,
against the partitions' own trees, while flat timing has met them on
every finished layout so far. That database is not a finished layout.

``5_8_eco_corners`` read 279 endpoints under its setup target of +3 ps at
SS. It added 136 HB1xp67 (or BUFx2) cells for hold at FF, resized 26
cells for setup (among them the top's register tree root buffers
``clkbuf_0_cclk_int_regs`` to ``clkbuf_1_0_2_cclk_int_regs`` and the
leaf buffer of ``u_slice0.cell_full``, which moved the launch clock of the
paths from ``u_slice0.cell_full`` earlier), added two buffers at clock-gate
enables and sized slew drivers; 319 nets were rerouted clean. In its
session every endpoint but three ended at +3.6 ps or more. After its
extraction it read -109.5 ps at SS and hold -1.7 ps at SS; its FF session
read 2 scan inputs under zero (-5.7 and -3.7 ps), which the next stage
takes.

The three endpoints left are the enables of ``u_cell_out``'s clock gates
for the pool entries and the output register, all from ``cell_ready``
(-109.5, -84.0 and -82.8 ps after extraction). The port budget of
``cell_ready`` (455 ps of the 1,000 ps cclk period) counts from the mean
clock arrival of the registers (a register at 810 to 820 ps at SS), and
each gate's clock arrives 290 to 320 ps before it (1,501 to 1,524 ps for
the next edge), since the gate stands above the 512 registers that it
clocks. The enable has then about 80 ps for an input buffer, three gates
and a wire of 20 to 25 fF (about 100 um) to the gate, whose setup time is
77 to 96 ps at the 82 to 154 ps of slew that the wire gives. The sizing
and the buffers of ``5_8_eco_corners`` did not close it, and useful skew
on the gates is bounded by the port skew of the output register and by
the pool's own paths into it (``eco_skew.tcl`` leaves such gates alone).
Each of the three is one gate for 512 registers; neither the RTL nor the
flow splits such a gate into copies nearer the leaves of its tree, whose
clock would arrive later.

``5_9_eco_scan_hold`` gave the two scan inputs one HB4xp67 each; shift hold
then read +3.3 / +1.6 ps at SS / FF.

4 Capture hold in shift, and eco_corners again
==============================================

The capture tables (the database of ``5_9_eco_scan_hold`` timed flat in
shift at SS, TT and FF, three sessions side by side, about 10 minutes)
listed 71, 509 and 5,321 endpoints under +10 ps at SS, TT and FF, 610 of
them missing hold at one corner or more, behind 399 partition output pins
(T17: up to 70.2 ps at FF before the stage). ``5_10_eco_capture`` put 377
chains at partition pins and 57 taps, 879 cells, with 36 chains short of
their target where setup room ended, and rerouted 1,297 nets. It bounds
each chain by the setup at SS that its session reads, and after the
extraction setup read -229.8 ps at SS: the chain of three cells on
``u_port7/wd_index[2]`` (``capture_hold_437``, 187.3 ps at SS, 30.6 ps of
setup left by its session's reading) stands on the paths into the enables
of ``u_slice7``'s queue gates and its ``pending_q``. ``5_11_eco_capture_setup``
moved three loads back (one of them from ``capture_hold_437``), removed six
chains and rewired 12 nets; after its extraction setup read -187.3 ps
(TNS -25,146 ps in the stage's summary), into the same gate enables.

``5_12_eco_corners`` read 245 endpoints under +3 ps at SS, added 34
delay cells for hold at FF, resized 73 cells and added two buffers, and
rerouted 250 nets clean. Among its resized cells are three of the
capture chains: ``capture_hold_437`` (BUFx2 to BUFx6f in SLVT) and
``capture_hold_438`` and ``capture_hold_435`` (HB4xp67 to HB3xp67), which
took ``u_slice7``'s gate enables to -3.9 ps in its session; the stage
judges hold in func only, so the shift capture hold that those chains
were put in for is not checked again until flat timing. In its session
every endpoint but four ended at +3.0 ps or more (the three gate enables
of ``u_cell_out`` at -48.3, -44.5 and -24.1 ps, ``u_slice7.step_q[0][2]``
at -8.3 ps). After its extraction it read -129.3 ps at SS
(``u_cell_out.g_pool[1]``'s gate enable; the output gate's -89.7,
``g_pool[0]``'s -43.3, ``u_slice7.step_q[0][2]`` -20.2 and
``u_slice7.g_queue[52]``'s gate enable -16.1 ps) and hold +3.5 ps at SS;
its FF session read one scan input under zero (-1.8 ps).

``5_13_eco_scan_hold`` gave that scan input a delay cell; shift hold then
read +3.5 / +1.9 ps at SS / FF (474.4 ps of shift setup at SS).

The tclk stages ``5_14_eco_tclk`` and ``5_15_eco_tclk_trim`` removed or
added 28 and 15 cells on the partitions' tclk feeds and the top's pclk
branch, with the partitions' own latency from tclk pin to cclk tree still
taken from flat timing of T15 with P11 (``TOP_TCLK_PARTITION_LATENCY``).
After ``5_15`` their sessions read the partitions' cclk trees 44.7 ps
ahead of the top's cclk tree to 47.8 ps behind it at SS (top cclk tree at
967.4 ps), and 6.4 ps ahead to 29.8 ps behind at FF; the top's pclk tree
60.2 and 33.1 ps ahead. ``5_16_eco_tclk_trim2`` changed 6 cells and
took one buffer out of the chains of ``u_port6`` and ``u_port7``. It
predicted ``u_port7`` at 0.7 ps ahead of the top's cclk tree at SS and
read it 65.2 ps ahead after extraction (51.8 ps ahead at FF; 42.8 ps
behind before), and ``u_port6`` at +22.5 ps against a prediction of
+4.3 ps; every other partition stayed within 1 ps of its reading after
``5_15``. Whether the partition latency
constant still holds for P13 was not measured.

The line-input tables (flat in shift at SS, TT and FF and in func at SS)
listed 408 line inputs that need delay for shift hold at the top;
``5_17_eco_line_hold`` gave each a chain (412 cells, 51.7 to 136.4 ps at
SS, none short of its need), rerouted 820 nets clean and read -128.3 ps
of setup at SS after its extraction, as before it.

The flat-hold tables (the database of ``5_17_eco_line_hold`` timed flat in
shift at SS, TT and FF and in func at SS) listed 163 top-level pins that
need delay for shift hold, 23 of them output ports of the cell bus
(``cell_data[7]`` at -7.5 ps at FF, ``cell_data[85]`` the worst at
-10.4 ps) and 111 pins in ``u_slice7``, 8 of them ``bank_address_q``
inputs (``bank_address_q[0][1]``, for which the chain on
``u_port7/wd_index[2]`` was put in, is not among them); which of them the
faster chain cells of ``5_12_eco_corners`` caused was not read. ``5_18_eco_flat_hold`` (start 7) then stopped at its first
such key: 'eco_flat_hold: no instance for cell_data[7]'. The stage puts a
chain ahead of an instance's pin and has no case for an output port, and
no earlier run of it met one; it wrote no database.

5 Not run
=========

``5_18_eco_flat_hold`` (stopped, section 4), ``6_final``, the GDS, flat
timing, the project's measurements of the top and the top's sign-off of a
finished layout have not run on the repaired RTL. The
picture ``runs/gmp_ingress_t27_5_11.png`` is the database of
``5_11_eco_capture_setup``.
