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
