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
