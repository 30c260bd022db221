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
