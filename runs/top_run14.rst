=======================================================
gmp_ingress, fourteenth record: run T19
=======================================================

Run T19 is T18 continued from ``5_17_eco_line_hold`` on the flow of
9fd4018, which adds one stage, ``5_18_eco_flat_hold``, ahead of
``6_final``; partition run P11 rebuilt (``port_run5.rst``, section 8), RTL
of acdce6c and testbench of 74ad644, as T18. ``make top THREADS=8`` found
every earlier stage's inputs unchanged by their content and started at the
new stage's tables.

1 Why
=====

Flat timing of T18 with P11 met mode func at every corner and missed hold
in mode shift by 12.7, 6.2 and 1.5 ps at SS, TT and FF on 31, 7 and 5
endpoints (``top_run13.rst``, section 6): two scan inputs at SS, capture
paths from u_port0's and u_port1's ``wd_*`` outputs into slices 0 and 1,
and four line inputs of u_port3 at FF whose delay cells came out a little
short. The top's own sessions and sign-off time none of these paths against
the partitions' real tclk arrival (the partitions' views are written in
func), so only flat timing can list them.

2 The stage
===========

``make`` writes the netlist and a fresh extraction of
``5_17_eco_line_hold`` (``capture_netlist.tcl``) and times it flat in four
sta sessions: shift at SS, TT and FF side by side, then func at SS
(``flat_hold_table.tcl``, 2 threads each, about 6 GB each while loading;
the three shift sessions took 5 minutes, the func session 10). Each
endpoint under +10 ps of shift hold is traced back to one pin at the top:

- an endpoint of the top's own: its own data pin, with a branch for a path
  that starts inside a partition (the first top cell pin after the path
  leaves the partition);
- an endpoint inside a partition reached from outside it: the partition's
  input pin that the path enters by;
- an endpoint whose path runs inside one partition from start to end: no
  pin at the top reaches it; these are counted (5,864 at FF, every one
  holding by at least 0 ps; none misses at any corner).

The func session gives the flat setup slack at SS at each key's reference
pin and branch. ``flat_hold_need.py`` then lists each key under +3 ps at
some corner (the trigger: 698 keys lay under +10 ps, 652 of them at FF and
most holding by 5 to 10 ps) with the delay at SS that brings it to +10 ps
at every corner where it is listed, taking a delay cell's delay at TT and
FF as 0.60 and 0.40 of its SS delay, under the shares of the kit's delay
cells in their Liberty tables at mid slew and load (TT 0.65 to 0.70, FF
0.45 to 0.52), since T18's cells sized at 0.45 came out short at FF. Shift
setup is not bounded: flat timing of T18 left at least 555 ps of it at SS.

``eco_flat_hold.tcl`` then puts, ahead of each key's pin, the shortest
chain of the kit's delay cells (HB1xp67 to HB4xp67, up to three in series)
whose early delay at SS reaches the need, unless its late delay would leave
less than 30 ps of the flat func setup at SS, less than 30 ps at the pin in
its own session at SS in func, or take the design's worst setup slack
below its floor; where no chain fits at a top endpoint, the chain goes to
its branch, bounded by the flat setup there. A chain's delay is the change
of the arrival at the pin, with the flow's hold exceptions on the line and
scan inputs lifted while it measures.

Each part was seen to stop on a bad input: ``eco_flat_hold.tcl`` stopped
at once with ``unparsed line`` (exit 1) on a need table whose need was not
a number, before it read the database; ``flat_hold_table.tcl`` in mode
func stopped at once with ``unparsed line`` on a shift table row of four
fields, before the flat session, and wrote no table (exit 1, which the
recipe in ``top.mk`` counts as a failed session); and
``tests/test_flat_hold_need.py``, run by CI, has ``flat_hold_need.py``
fail on an unparsed line, a missing table and a key without a func setup
row.

3 Dry runs on 5_17
==================

Two dry runs (``ECO_DRY_RUN=1``, 4 threads, in a scratch folder on T18's
``5_17_eco_line_hold``) preceded the stage. Neither is a run of record.

- The first summed each chain's own arcs and wires as the delay: HB1xp67
  read 72 ps ahead of a partition's line pin, and the 17 keys of u_port3
  and slice 1 whose setup binds got no chain at all. A probe session then
  measured the change of arrival at the pin: HB1xp67 ahead of
  u_port3/line_data[9] added 15.6 ps, since the line-input cell of
  ``5_17`` ahead of it no longer drives the partition pin's large load
  (its arrival at the new cell's input fell by 63.7 ps), and a BUFx2 there
  would have made the pin earlier, not later. Ahead of u_slice5's scan
  input the change read 8.5 ps, 18 ps low, because the pin's old wire
  loses its extraction once the cell takes its place. The same probe found
  the session setup at u_slice1.bank_address_q[0][6] at 28.5 ps, so no
  cell fits at that pin. The stage therefore measures by arrival (the way
  ``eco_line_hold.tcl`` does) and falls back to the branch.
- The second, on the stage as run: 73 keys, 73 cells, none short, setup
  unchanged at +0.29 ps at SS.

4 The stage on 5_17
===================

73 keys took delay: 37 line inputs (u_port0 to u_port7, 15 of them on
u_port3), u_port7's scan_in[1], 29 data pins in slice 0 (queue entries,
bank addresses, stamp write data), one scan input each in slices 1 and 5,
and three bank addresses of slice 1 whose chains went to their branches
(``wire2953/A``, ``_65182_/A1`` and ``_63320_/A1``, with 112.4, 741.5 and
724.9 ps of flat setup there). 52 HB1, 20 HB2 and one HB3, with 19.2 to
49.1 ps of early delay at SS in the session; none short. Legalization moved
none more than 3.3 um, 131 nets were rerouted clean, and the stage took 469
s; after extraction it read setup +0.3 ps and hold +13.5 ps at SS in func,
as before it. ``6_final`` then wrote the final database (72,505 cells,
125,403.2 um2), views and GDS; the stage and all after it to the picture took 11 minutes; the layout is
``runs/gmp_ingress_t19.png``, alike to T18's at this scale.

5 Flat timing
=============

``make flat-timing`` on T19 and P11 (5,565 drivers unannotated, all of
them the trees' dummy loads, as on T18), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - T18
     - T19
   * - func setup at SS
     - +0.3
     - +0.3
   * - func hold at SS / TT / FF
     - +12.5 / +7.2 / +2.8
     - +13.5 / +10.5 / +3.1
   * - func line-port hold at SS / TT / FF
     - +128.5 / +76.7 / +47.1
     - +132.0 / +81.3 / +51.1
   * - func line-port setup at SS
     - +70.5
     - +20.7
   * - shift setup at SS
     - +555.9
     - +551.7
   * - shift hold at SS
     - -12.7 on 31 endpoints
     - +3.2
   * - shift hold at TT
     - -6.2 on 7
     - +5.6
   * - shift hold at FF
     - -1.5 on 5
     - +3.1
   * - shift line-port hold at SS / TT / FF
     - +9.2 / +2.6 / -1.5
     - +16.5 / +9.2 / +4.6
   * - shift scan-port hold at SS / TT / FF
     - -12.7 / +11.9 / +17.7
     - +4.3 / +16.4 / +19.2
   * - tclk spread over the 26 trees, SS / TT / FF
     - 92.3 / 80.9 / 96.0
     - 92.3 / 80.9 / 96.0

Every slack of flat timing is met in both modes at every corner. The
worst shift hold is now a capture path from u_port0's
``u_cross_fifo.wd_entry[31]`` into ``u_slice0.g_queue[44].entry_q[4]``
(+3.2 ps at SS), an endpoint that held by +3.2 ps before the stage and so
lay over its trigger, and at FF a path inside slice 1 (+3.1 ps). The func
setup of the line inputs fell from +70.5 to +20.7 ps at SS: the stage
expected at least 30 ps left at each key, so its late-delay estimate ran
up to about 10 ps low, as the lost wire of the dry run foretold. The
report still ends in FAIL, on the clock-tree limits alone (cclk 730.8 to
990.1 ps and pclk 566.7 to 746.4 ps at SS, lclk 333.4 to 447.0 ps with
113.0 ps of spread; SRAM clock pins 670.4 to 824.3 ps at SS and 402.0 to
496.1 ps at FF), all as on T18 and open in ``signoff/pending``.

6 Sign-off and measurements
===========================

``signoff run signoff/gmp_ingress.toml --record -j 12`` (signoff 1.6d, 29
minutes) ended::

    SIGNOFF OPEN gmp_ingress (not signed off): 28 passed; open: slack;
        not applicable: frozen, antenna, rebuilt, faults, record

as on T18. Setup +0.3 ps at SS; hold in shift +13.5, +10.3 and +3.1 ps at
SS, TT and FF (T18: +6.7, +5.4 and +2.8, worst scan_in[36], which the
stage delayed); 305.32 mW; 766,792 um of wire; drc on 312 of 1,560
windows. The one open item is again the line-port hold of the 'tool:' row,
tried once more as the row asks: -195.1, -158.7 and -138.6 ps at SS, TT
and FF on the 512 line-port endpoints, worst line5_jc_slot[0], as on T18
(the stage added no cell on u_port5's line_jc_slot[0]). The figures are in
``runs/signoff.csv``.

``make top-reports`` passed: 9,549 hold buffers in 930.8 um2, 9.03 % of
the top's cell area (the 73 ``flat_hold_`` cells now counted by
``hold_report.tcl``; T18: 9,476 and 8.99 %), hold by ``hold_report.tcl``
+13.5, +10.2 and +2.9 ps in func and in shift (T18 in shift: +8.2, +10.2
and +2.9), SLVT 17.4 % of cells, utilization 60.28 % east of the
partitions, 11,696 flops, chains up to 1,950. ``make scan-shift`` passed
through all 38 chains (longest 2,399 flops in 2,462 shift cycles).

After the run, the recipes of the line tables (``5_17``) and of ``make
line-port-room`` came to share one definition in ``top.mk``
(``line_room_tables``), which no stage's inputs hold; ``make
line-port-room`` on T19's final database then read 0 misses at every
corner, shift hold at the line inputs +16.5, +9.2 and +4.6 ps at SS, TT
and FF and func setup +20.7 ps at SS, as flat timing.

7 What is left
==============

Flat timing now meets every slack; what stays open is as on T18: the
line-port hold of the 'tool:' row in sign-off, the clock trees' insertion
and spread through the hierarchy, the top's utilization, the partition's
flops and chains, and the cell count. Weaknesses of the new stage, none of
which shows in this run's figures:

- its late-delay estimate ran up to about 10 ps low (flat func setup at
  the line inputs +20.7 ps where it kept 30 ps at each key), since the
  pin's old wire loses its extraction in the session; the early side is
  read low by the same cause, which gives more hold than the need;
- it takes a key's branch from the first corner's table that lists it,
  and a key's worst path may leave the partition elsewhere at another
  corner;
- endpoints between +3 and +10 ps at some corner take no delay (the worst
  after the stage, +3.1 ps at FF, is one of them), so a later change that
  costs them a few ps shows first in flat timing;
- the func session of the tables runs only after the three shift
  sessions, since it reads their keys (10 of the tables' 15 minutes);
- its ``early_arrival`` and ``late_arrival`` are a third copy of those in
  ``eco_line_hold.tcl`` and ``eco_capture.tcl``, whose proper home is
  ``eco_lib.tcl`` (moving them there reruns ``5_10`` and every stage after
  it).

8 Memory clock advance
======================

A new project script, ``scripts/sram_advance.tcl`` (``make
sram-advance``), reads what the plan's fix for design review row R8 asks
for and flat timing had reported only as the memory pins' insertion: for
each of the 2,016 data inputs of the 16 banks and 8 stamp RAMs, the worst
hold path into it at FF in func, its slack, and the advance, the early
clock arrival at its launch register less the later arrival at the
memory's clock pins. On T19 with P11 (one flat session, 13 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - T19
   * - Least advance over all memories
     - 45 ps
     - -19.8 ps (u_slice3.u_stamp.u_ram)
   * - Advance, by memory
     - 45 ps
     - -19.8 to +44.3 ps; 11 of the 24 memories have an input under 0, none reaches 45 ps on every input
   * - Memory input hold, worst
     - 0 or more
     - +9.6 ps (u_slice2.u_bank_b.u_ram)

The advance so defined is the pessimistic one: the launch register's early
arrival against the memory's late arrival, and for a register file the
later of its read and write clocks for every input, so a read address is
held against the write clock's arrival too. The script ends ``FAIL`` (exit
1) on the advance. The memories' inputs
hold all the same: each is driven by an inverter (1,498) or a buffer (518)
after its launch flop, none by a hold buffer or delay cell (read from the
final database); whether hold repair added delay further up those paths
was not read. The advance is a new open item in ``signoff/pending``.
The script's own failures were seen: it stopped with an error where it
took the launch pin for a clock pin, and where the register files' write
clocks had no register arc, and a run with the limit lowered to -50 ps
read the same figures and ended ``PASS`` (exit 0), so both outcomes were
seen.
