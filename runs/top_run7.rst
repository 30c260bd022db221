=======================================================
gmp_ingress, seventh record: runs T12 and T12b
=======================================================

Runs T12 and T12b took the top from its floorplan with ``make top
THREADS=8`` on the views of the partition run P10, to close the setup miss
that run T11c left at SS and to give the partition's earliest
clock-to-output to the top. T12 (flow of f767b30, and of 42e239a for its
first ECO again) stopped in that ECO; T12b (flow of 3fd3bda) is the run of
record.
The RTL is that of acdce6c and the testbench that of 74ad644.

1 Changes
=========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 41665aa
     - The partition's views for hold. write_timing_model sets the derates
       and port loads aside (a view of P10 written with the derates removed
       came out the same, line for line) and gives each clock-to-output arc
       the latest arrival of all paths to the output. ``views.tcl`` now
       writes the earliest arrival at each output under the same
       conditions, and ``scripts/min_view.py`` moves each clock-to-output
       table to it (``gmp_port_<corner>_min.lib``): 7.1 to 13.8 ps earlier
       at FF, 8.9 to 19.0 at TT and 13.7 to 28.1 at SS (but see section 6:
       the arrivals were read with the 5 fF port load). Sign-off, which
       reads one view a corner, reads the model at SS and the ``_min``
       views at TT and FF. In T12 the top's flow read the model for max
       and the ``_min`` view for min analysis at each corner; 3fd3bda
       (T12b) returns it to the model alone
   * - 17a1aa6, f767b30
     - A setup ECO on the extracted, routed database, run twice
       (``5_5_eco_setup``, ``5_6_eco_setup``) after the shift ECO: sizing,
       Vt swaps and pin swaps on paths within 15 ps of a setup miss, hold
       repair only where the sizing made hold worse, reroute and a new
       extraction. On the database of T11c, two rounds at a margin of
       10 ps took extracted setup at SS from -16.2 to -5.4 and then
       -1.4 ps
   * - f767b30
     - The memory clock buffers, which carry their output net's name, take
       the suffix ``_cell`` in ``eco_electrical`` before its database and
       extraction are written: the SPEF reader could not resolve their
       pins (STA-1652), so the later stages timed the memory clock nets
       without parasitics
   * - 8dbf005
     - ``eco_electrical`` shares one helper for terminal pins, drivers and
       the setup-slack test; the scan-branch loop now counts the block's
       inputs as drivers too
   * - 42e239a
     - ``flow/common/reroute.tcl``: when an ECO's incremental route ends
       with violations, the nets that the router's report names lose their
       wires and are routed once more before the stage stops

The partition was rebuilt from its floorplan, since the library reading in
``design.tcl`` changed; its placed, routed and final databases came out
byte-identical to P10's (SHA-256 compared), so P10's sign-off stands.

The partition's stamps for its first ECO changed with ``reroute.tcl``; its
``5_3_eco`` ran again and wrote the same database, so nothing after it ran.

2 Run T12
=========

With the ``_min`` views in the flow's min analysis, the stages up to the
tree's shift pass gave the same summary figures as T11c (shift hold +11.0 ps
at SS and +8.0 at FF), but global route read setup -3.9 ps at SS and hold
+16.0 and +4.6 ps at SS and FF (T11c: -7.3, +15.1, +7.7), so placement or
tree had changed. Global route had no overflow (869,887 um). The routed
database then held 347 slew violations at SS, up to 450 ps against 320 on
data nets into the slices' word registers and on ``u_cell_out``'s output
inverters, each an X1 cell driving about 28 fF of routed wire (T12b, like
T11c, had 395, and its ECO inserted 217 buffers and rerouted 1,957 nets
clean). The first ECO of T12 inserted 218 buffers on 162 nets and rerouted
3,532 nets; the router
stopped at 155 violations after 64 passes (66 on M3, 49 on V6, 25 on M2:
cut spacing over ``bank_a`` at x = 226 um and shorts and spacing on M3
beside ``bank_b``'s east edge at x = 290 um). With ``reroute.tcl`` the 68
nets that the report names were routed again and the router came back to
the same 155 violations. The stage stopped each time and wrote no
database. The cause of the longer routed nets was not found; T12b returned
the flow to the model alone.

3 Run T12b
==========

With the flow back on the model alone, every stage up to the first ECO gave
T11c's figures (global route setup -7.3 ps at SS, hold +15.1 and +7.7 ps
at SS and FF; first ECO 0.0, +8.0 and -0.4 ps in 558 s). Slack in ps, from
each stage's own timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Time
   * - 5_3_eco_electrical
     - +22.3
     - +14.0
     - +6.7
     - 993 s
   * - 5_4_shift_pass (shift)
     - +564.3
     - +17.8
     - +0.7
     - 437 s
   * - 5_4_eco_shift (shift ports)
     - +564.3
     - +17.8
     - +0.7
     - 230 s
   * - 5_5_eco_setup, before its extraction
     - +15.1
     - +17.8
     - +2.1
     - 419 s
   * - 5_6_eco_setup, before its extraction
     - +15.2
     - +18.0
     - +2.1
     - 408 s

``eco_electrical`` trimmed 22 of 32 hold buffers near a setup miss, buffered
85 scan inputs apart, and renamed 24 memory clock buffers; the stages after
it read their extractions without STA-1652 (382 such warnings in its own
log). The setup ECO read, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup SS before
     - Change
     - Setup SS after the new extraction
   * - 5_5_eco_setup
     - -16.2 (the seven ``u_port1`` paths of T11c)
     - 2 cells sized, pin swaps on 20 instances, 5 nets rerouted
     - -4.8 (``u_cell_out.cell_data[449]``)
   * - 5_6_eco_setup
     - -4.8
     - pin swaps on 15 instances
     - -1.4 (``u_cell_out.cell_data[449]`` and ``[495]``)

Hold in func stayed at +2.1 ps at FF in both rounds, so no hold repair ran.
Each round's own timing read about +15 ps after the sizing, and the new
extraction 12 to 16 ps less: the pin swaps' nets are rerouted by the router
(the stage's own count of changed cells misses them), and the model of the
new route is the global route's. The layout after the final stage is
``runs/gmp_ingress_t12b.png``.

4 Sign-off of T12b
==================

``signoff run signoff/gmp_ingress.toml --record -j 10`` (signoff 1.6d) on
T12b with P10's views, the model at SS and the ``_min`` views at TT and FF:

The run ended::

    SIGNOFF FAIL gmp_ingress (not signed off): 27 passed; failed: levels;
        open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The report of the levels check was not read: the build folder that held it
was lost before the next session. The command's help says that levels needs
the partition's own sign-off run, under ``build/signoff``, to say PASS on the
same GDS and RTL. The partition had been rebuilt for T12 (its databases
byte-identical to P10's), and its GDS written again, which stamps the time
of writing into the file, while its sign-off run was that of P10. This is
the likely cause; it was not confirmed.

Slack failed on four items, all on the pending list:

* setup/func/SS: -1.4 ps, ``u_slice5.cell_full`` into
  ``u_cell_out.cell_data[449]``, 2 of 26,908 endpoints, 2.5 ps in all;
* hold/func/SS, TT and FF: -244.5, -195.6 and -168.3 ps on the 512
  line-port endpoints, the fault of the command described in the pending
  row that starts with 'tool:', the same as on T10 to T11c. Every other
  endpoint met hold in func at every corner, with the ``_min`` views at TT
  and FF.

Hold in shift passed at every corner.

5 Measurements
==============

From ``make top-reports`` on T12b's final database (the flow's timing,
which reads the partition's model):

.. list-table::
   :header-rows: 1

   * - Figure
     - T12b
     - Target
   * - Hold buffers (``hold_report.tcl``)
     - 7,437, 758.5 um2, 7.50 % of cell area
     - under 10 %
   * - Hold slack in func at SS, TT, FF
     - +17.9, +18.4, +2.1 ps
     - 0 or more
   * - Hold slack in shift at SS, TT, FF
     - +17.9, +9.6, +0.7 ps
     - 0 or more
   * - SLVT share (``netlist_stats.py``)
     - 10,364 cells, 18.0 %
     - at most 35 %
   * - Utilization east of the partitions (``utilization.tcl``)
     - 59.76 %
     - 52 %
   * - Scan chains 32 to 37 (``scan_report.py``)
     - 1,946 to 1,950 flops, 11,696 in all
     - at most 2,000

The scan shift simulation (``scripts/scan_shift_sim.py``) on the final
netlists of T12b and P10 passed: all 38 chains shifted a pattern through
exactly their length, the longest 2,399 flops in 2,462 shift cycles.

6 Not run or not checked
========================

T12b was not timed flat: ``flat_timing.tcl`` needs about 36 GB, and it could
not run beside the sign-off within this session. Its stages up to the first
ECO repeated T11c's figures, so T11c's flat figures (``top_run6.rst``,
section 8) describe the same placement and tree, but not the changes of the
later stages. The cause of T12's longer routed nets was not found. The
partition's views for hold were read on one output only, and that reading
shows a fault in them: on ``wd_data[31]`` at FF the earliest arrival in a
probe without derates and port load was 200.1 ps (fall), but ``views.tcl``
wrote 206.7 ps, close to the arrival with the SDC's 5 fF port load. A probe
on the rebuilt P10 at FF found the cause: in openroad, once arrivals have
been computed (``views.tcl`` runs ``report_checks`` and
``write_timing_model`` first), ``get_property`` after ``set_load 0`` returns
the arrival with the old load (206.7 ps, the output buffer still driving 5.4
fF), while in a session that reads nothing before ``set_load 0`` it returns
200.1 ps. The ``_min`` table there moved by 8.3 ps where it should have
moved by about 14.8, so the ``_min`` views are still some 6 ps late for hold
at FF (later at SS), though 7 to 14 ps earlier than the model. At the top,
u_port5's ``wd_data[31]`` read 202.3 ps at FF with the top's derate from the
``_min`` view against 210.3 ps from the model (T11c's database). The fix,
writing the earliest arrivals before any timing or in a session of their
own, has not been made.
