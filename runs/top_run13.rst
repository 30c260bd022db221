=======================================================
gmp_ingress, thirteenth record: run T18
=======================================================

Run T18 is the first full run of the top on the flow of b227325: the flow
of record of T17 (dd1f208) with one stage added after
``5_16_eco_tclk_trim2``, ``5_17_eco_line_hold``, on partition run P11
rebuilt (``port_run5.rst``, section 8), RTL of acdce6c and testbench of
74ad644. The build folder and the machine were new, so ``make top
THREADS=8`` ran every stage from synthesis.

1 Why
=====

Flat timing of T17 with P11 missed hold in mode shift by 42.4, 34.6 and
48.2 ps at SS, TT and FF, on 63, 143 and 389 endpoints, and 32, 136 and 388
of them were line inputs timed against the flat mean tclk arrival. In mode
shift each partition clocks its line registers from its own tclk pin
through its lclk multiplexer and tree, while the line inputs' budgets count
from the mean tclk arrival over the whole block; sign-off cannot time them
against that mean (the 'tool:' row in ``signoff/pending``).
``line_port_room.py`` on T17 had found that 21.1 to 129.3 ps of delay at SS
on each would bring them to +10 ps at every corner with at least 88.7 ps of
func setup at SS left.

2 The stage
===========

``make`` writes the netlist and a fresh extraction of
``5_16_eco_tclk_trim2`` (``capture_netlist.tcl``), times it flat from every
line input in four sta sessions, two side by side (shift at SS, TT and FF,
func at SS; ``line_port_room.tcl``), and ``line_port_room.py --need-table``
lists each input under +10 ps of shift hold at some corner with the delay
at SS that brings it to +10 ps at every corner (a delay cell's delay at TT
and FF taken as 0.64 and 0.45 of its SS delay, HB4xp67's shares) and the
flat func setup at SS that would be left.

``eco_line_hold.tcl`` then puts, ahead of each listed input's partition pin
and in the strip of rows west of the partition column, the shortest chain
of the kit's delay cells (HB1xp67 to HB4xp67, up to three in series) whose
early delay at SS, measured at the pin in a session at SS in func, reaches
the need, unless its late delay would leave less than 30 ps of the flat
func setup at SS, less than 30 ps at the pin in the session, or take the
design's worst setup slack below its floor. Where no chain reaches the
need, the longest that fits stays. The flow's SDC leaves hold at the line
ports to the partitions (``func_flow.sdc``), so the session lifts that
exception while it measures and sets it again before the database and
summary are written. The stage reads its table before the database, and
stopped at once with ``unparsed line`` on a table with a bad number.

3 Trials on 5_3_eco
===================

Before the rebuilt flow reached ``5_16``, the stage ran twice in a scratch
folder on the rebuilt ``5_3_eco`` (4 threads), with tables from flat timing
of that database, and the line inputs were timed flat again on its output.
Neither trial is a run of record.

.. list-table::
   :header-rows: 1

   * - Line inputs, flat
     - ``5_3_eco``
     - Trial 1 (early delay bounded)
     - Trial 2 (late delay bounded, flow of b227325)
   * - Inputs given chains
     - -
     - 265 (those under 0 ps)
     - 309 (those under +10 ps)
   * - Cells
     - -
     - 290
     - 321 (HB1 100, HB2 105, HB3 45, HB4 47, two cells 12); 20 inputs short of their need
   * - Shift hold at SS
     - -12.6 ps, 13 misses
     - +1.1 ps
     - +11.7 ps
   * - Shift hold at TT
     - -40.1 ps, 142 misses
     - +4.9 ps
     - +9.5 ps
   * - Shift hold at FF
     - -61.1 ps, 263 misses
     - -1.5 ps, 6 misses
     - -5.0 ps, 24 misses
   * - Func setup at SS, worst line input
     - +150.0 ps
     - +22.1 ps
     - +35.6 ps

Trial 1 bounded each chain by its early delay against the flat setup, and
flat setup came out at 22.1 ps where it expected 45.7: a chain's late delay
at SS runs about 10 % over its early delay (the 5 % derates on each side)
and its new nets carry wire that the session did not see. Trial 1 also gave
no chain to inputs that held by a few ps, and six of them came out up to
1.5 ps under zero at FF. The flow therefore bounds the late delay and lists
every input under +10 ps (b227325). In trial 2, 20 inputs of u_port0 and
u_port1 stay short where their setup binds; their hold at SS is over
+100 ps while FF misses by up to 5 ps, since the delay at FF is less than
half that at SS. The cells were legalized within 4 um of their places and
555 nets rerouted clean in 14 minutes.

4 Rebuild up to 5_16
====================

Each stage of the rebuilt flow that earlier runs had recorded gave their
figures again; for example ``5_8_eco_corners`` read setup +3.7 ps and hold
+12.3 ps at SS after extraction and rerouted 201 nets, as in T14.
``5_16_eco_tclk_trim2`` changed 14 cells and rerouted 2 nets, as in T17,
and the line tables of the new stage, taken on it, gave T17's figures
exactly (``line_port_room.py`` on T17's final database): shift hold at the
line inputs -42.4, -34.6 and -48.2 ps at SS, TT and FF on 32, 136 and 388
inputs, 389 missing at some corner with needs of 21.1 to 129.3 ps at SS,
and 88.7 ps or more of func setup at SS after them. The rebuild up to
``5_16`` is therefore taken as T17's; the databases were not compared byte
for byte.

5 The stage on 5_16
===================

496 line inputs lay under +10 ps at some corner. ``eco_line_hold.tcl``
gave every one a chain that reaches its need (none short): 374 HB1, 64
HB2, 47 HB3, 6 HB4 and 5 chains of HB4 and HB1, 501 cells with 51.1 to
133.5 ps of early delay at SS in its session. Legalization moved none more
than 1.4 um; 997 nets were rerouted clean (the router's last pass 6.5
minutes on 8 threads) and the stage took 449 s. After extraction it read
setup +0.3 ps and hold +13.5 ps at SS in func, as before it. ``6_final``
then wrote the final database (72,432 cells, 125,398.7 um2), views and GDS;
the layout is ``runs/gmp_ingress_t18.png``, alike to T17's at this scale.

6 Flat timing
=============

``make flat-timing`` on T18 and P11 (5,565 drivers unannotated, all of
them the trees' dummy loads, as on T17), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - T17
     - T18
   * - func setup at SS
     - +0.3
     - +0.3
   * - func hold at SS / TT / FF
     - +12.5 / +7.2 / +2.8
     - +12.5 / +7.2 / +2.8
   * - func line-port hold at SS / TT / FF
     - +82.1 / +47.6 / +26.7
     - +128.5 / +76.7 / +47.1
   * - func line-port setup at SS
     - +150.0
     - +70.5
   * - shift hold at SS
     - -42.4 on 63 endpoints
     - -12.7 on 31
   * - shift hold at TT
     - -34.6 on 143
     - -6.2 on 7
   * - shift hold at FF
     - -48.2 on 389
     - -1.5 on 5
   * - shift line-port hold at SS / TT / FF
     - misses on 32 / 136 / 388
     - +9.2 / +2.6 / -1.5 (4 misses at FF)
   * - tclk spread over the 26 trees, SS / TT / FF
     - 92.3 / 80.9 / 96.0
     - 92.3 / 80.9 / 96.0

The four line inputs that still miss at FF are line3_data[9], [27], [11]
and [13] into u_port3's line registers (-1.5 to -0.5 ps): their chains
reached the need at SS, and the delay at FF came out a little under the
0.45 share that the need assumes. What else misses in shift is what T17
left inside and at the scan inputs: at SS, scan_in[36] into
u_slice5.g_word[6].word_q[32] (-12.7 ps) and scan_in[29] into u_port7's
slot store (-9.4 ps), and the capture paths from u_port0's and u_port1's
``wd_*`` outputs into slices 0 and 1 (worst -10.7 ps); at TT seven such
capture endpoints in slices 0 and 1 (worst -6.2 ps); at FF one endpoint inside. Clock
trees through the hierarchy: cclk 730.8 to 990.1 ps at SS and pclk 566.7 to
746.4 ps, as on T17; lclk 333.4 to 447.0 ps (T17: 447.1, the cause of the
0.1 ps not examined),
SRAM clock pins 670.4 to 824.3 ps at SS and 401.9 to 496.1 ps at FF.

7 Sign-off and measurements
===========================

``signoff run signoff/gmp_ingress.toml --record -j 12`` (signoff 1.6d, 29
minutes) ended::

    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack;
        not applicable: frozen, antenna, rebuilt, faults, record

as on T17. Setup +0.3 ps at SS; hold in shift +6.7, +5.4 and +2.8 ps at SS,
TT and FF (worst scan_in[36] into u_slice5.g_word[6].word_q[32], as on
T17); 305.31 mW; 766,695 um of wire; drc on 312 of 1,560 windows. The one
open item is the line-port hold of the 'tool:' row, tried again as the
row asks: the 512 line-port endpoints read -195.1, -158.7 and -138.6 ps at
SS, TT and FF (T17: -244.5, -195.6 and -168.3), the worst now
line5_jc_slot[0], since the new cells add to every path from a line port
while the command still counts the ports' budgets from the clock port.
The figures are in ``runs/signoff.csv``.

``make top-reports`` passed: 9,476 hold buffers in 926.2 um2, 8.99 % of
the top's cell area (the 501 ``line_hold_`` cells now counted by
``hold_report.tcl``; T17: 8,975 and 8.71 %), hold by ``hold_report.tcl``
+13.5, +10.2 and +2.9 ps in func and +8.2, +10.2 and +2.9 ps in shift,
SLVT 17.5 % of cells, utilization 60.27 % east of the partitions, 11,696
flops. ``make scan-shift`` passed through all 38 chains (longest 2,399
flops in 2,462 shift cycles).
