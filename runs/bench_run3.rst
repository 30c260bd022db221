===================================================
Testbench, third record: counters after their reset
===================================================

The counter crossing of 0758335 (a held snapshot under a request and
acknowledge handshake) left the ``pclk`` copy of every counter at its value
from before a line or core reset, or at its power-up contents, until the
first snapshot after the reset reached ``pclk``. The mend is in a65c33f,
the checks of its figures in f2969bc. The testbench runs through
``signoff run signoff/gmp_ingress.toml --only design,bench``, the
visibility sweep through ``make counter-visibility``. Clocks are on the
bench's 1 ns grid unless a run says otherwise.

1 Cause
=======

In ``port_regs`` and ``ingress_regs`` the handshake is held off while the
source domain is in reset and for 20 source cycles after it (the request
that a reset cuts short can still be taken by ``pclk`` up to three ``pclk``
edges later). The ``pclk`` copy had no clear, so ``pclk`` kept the last
snapshot taken before the reset, or whatever its flops held at power-up,
until the first snapshot after the reset had been captured, about 9 ``pclk``
cycles after the reset ended at the rated clocks.

2 Mend
======

- The source sets ``hold_clear`` at the edge at which the reset clears the
  counters and holds it until the handshake has been quiet for 8 source
  cycles after the reset, 12 cycles before the first request after it. It
  reaches ``pclk`` through a synchronizer, and ``pclk`` loads 0 into its
  copy while it sees it, unless a capture is due. The clear lasts 9 source
  cycles or more, so ``pclk`` sees it at the rated clocks even after a
  reset of one cycle, and its end reaches ``pclk`` at least one edge before
  the first request after the reset.
- While a capture is due (synchronized request unequal to the
  acknowledge), a read takes the hold register itself, which is steady
  then, so a count reaches a read one ``pclk`` edge sooner. The crossing
  entries name the read data register as a second destination.
- The simulation check ``hold_stable_at_capture`` arms once ``pclk`` has
  seen the clear of a reset end, by which time the reset has set the
  handshake's state; before, it armed on the resets alone and fired from
  Verilator's random fill (test=latency, seeds 1 and 2, at 60 ns).

3 Tests
=======

- reset_line and reset_core read CM_ERRORS, CND_ERRORS and FIFO_DROPS, or
  CELL_COUNT and RING_DROPS_p, with the first read's setup phase in the
  first ``pclk`` cycle after each reset, then wait for the handshake.
  overflow gains a line reset of port 4 while its FIFO_DROPS holds a count,
  read the same way, and its core reset reads CELL_COUNT and RING_DROPS_0
  and _3 with counts held.
- Every run reads all 33 counters from the first ``pclk`` cycle after the
  power-up resets, and starts 4 ``pclk`` cycles after their release, as it
  did before 2f83e91. The run test=apb starts from Verilator's random fill
  (``+verilator+rand+reset+2 +verilator+seed+1``), so that power-up
  contents would show; the bench allows at most 12 runs, so the random fill
  rides on an existing run rather than a new one.
- test=latency, whose clocks run at their own periods, reads eight refused
  Cm of port 0 with the setup phase 5 to 6 ``pclk`` cycles after each JC3
  beat.

Results. With the testbench of a65c33f on the RTL of 9eccc12:

.. list-table::
   :header-rows: 1

   * - Run
     - Result on the RTL of 9eccc12
   * - reset_line
     - FAIL, APB read 210 (CM_ERRORS of port 2) = 2, expected 0
   * - reset_core
     - FAIL, APB read 804 (CELL_COUNT) = 0x19, expected 0
   * - overflow
     - FAIL, APB read 418 (FIFO_DROPS of port 4) = 0x33, expected 0
   * - apb from the random fill, seeds 1 and 2
     - FAIL at 15 ns, CELL_COUNT 0xE757 and 0x4936, CM_ERRORS of port 0
       0x819C and 0x6620 (run by hand on that bench's binary)
   * - latency from the random fill, seeds 1 and 2
     - FAIL at 60 ns on ``hold_stable_at_capture`` of ``ingress_regs``

The other nine runs passed there. On a65c33f and f2969bc all 12 runs pass
(25 of 25 items, load 71.15 %, uncontended latency 13 cycles), and by hand
test=apb, test=latency and test=reset_core pass from the random fill with
seeds 1, 2 and 3.

4 Visibility at the rated clocks
================================

``tb/counter_visibility_tb.sv`` runs ``port_regs`` and ``ingress_regs``
alone with lclk at 0.9298 ns, cclk at 1 ns and pclk at 4 ns, makes 3,000
single counts in each at random gaps of 0 to 40 source cycles, and measures
from the count's change to the first ``pclk`` edge that registers the new
value for a read. A read whose setup phase starts 5 ``pclk`` cycles after
the beat registers its data 24 ns after it or later, and the count changes
up to 2 source cycles after the edge that takes the beat, so the bound is
22.0 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - port_regs, worst / mean
     - ingress_regs, worst / mean
     - Result
   * - a65c33f
     - 21.2 / 15.0 ns
     - 20.5 / 15.1 ns
     - PASS
   * - a65c33f without the read of the hold register
     - 25.2 / 19.2 ns
     - 24.5 / 19.2 ns
     - FAIL

Counts in the first 20 source cycles after a reset wait for the handshake
to start again; the interface specification (section 7.3) gives that case
its own, longer figure, which no run measures.

5 Not done
==========

- The clear's timing during a reset (a read 3 source and 5 ``pclk`` cycles
  after the reset is sampled) is derived from the RTL, not measured; the
  bench's resets last 24 cycles or more before their reads.
- Coverage and mutants were not drawn on a65c33f before the layout runs
  started; the CI draws them.
