=========================================
gmp_ingress, runs on early partition views
=========================================

Runs T2 and T3 took the top from the RTL of 1d49c1c, with the partition as
eight instances of views that ``make port-early-views`` wrote from the
partition's global-route database of run P3. The views are estimates until
the partition's final views replace them.

1 Run T2: hold repair at the line ports
=======================================

T2 used the top's flow of 124bc93. Setup repair after the clock tree reached
-90 ps at SS, and hold repair then took it to -712 ps (TNS -228 ns). The
worst paths ran from the line ports through strings of delay cells::

         1   48.3  362.5  279.7  649.7 ^ line7_data[4] (in)
         1    1.7   73.5  264.6  914.3 ^ hold9167/Y (HB4xp67_ASAP7_75t_R)
         1    1.5   50.9  114.5 1028.9 ^ hold3593/Y (HB4xp67_ASAP7_75t_R)
         1   48.4 1151.6  502.1 1531.0 ^ hold9168/Y (HB4xp67_ASAP7_75t_R)
              1281.1  211.2 1742.1 ^ u_port7/line_data[4] (gmp_port)
                                     -656.6   slack (VIOLATED)

No register of lclk<p> lies outside the partitions, so on the views the
port budgets of the line ports count from the clock port, while sign-off
reads the layout flat and counts them from the mean arrival at the
partitions' flops, about 190 ps later at FF. Hold repair therefore saw
misses of 170 to 300 ps at the line pins that sign-off will not see, and
the only room for its delay cells lay in the channels and east of the
partition column. The run was stopped after the tree.

2 Run T3: line ports left to the partitions
===========================================

The top's flow now reads ``flow/gmp_ingress/func_flow.sdc``, which sources
the committed SDC. A first version added the view's mean lclk latency at FF
to the ports' minimum delay. The misses at FF fell to 7 ps, but at SS,
where the partitions' trees are slower, hold repair still chased 100 ps and
had inserted 2,660 delay cells after 3,000 passes when it was stopped. The
second version leaves the line ports' hold out of the top's flow, because
the partition's own flow closes hold at its line pins against the same mean
arrival that sign-off uses, and the top's wire only adds to that margin.
T3 kept the placement and tree of the first version, which time setup
alone, and ran repair again.

The table below lists the stages (slack in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Std cells
     - Setup SS
     - Hold SS
     - Hold FF
   * - 3_place
     - 48,950
     - -30.3
     - +25.3
     - not timed
   * - 4_1_cts
     - 52,450
     - -474.3
     - -505.6
     - -399.9
   * - 4_2_cts_repair (T2)
     - 58,558
     - -712.1
     - -49.1
     - -30.2
   * - 4_2_cts_repair (T3)
     - 57,142
     - -89.8
     - -49.0
     - -30.1

3 Global route
==============

T3 reached global route with no overflow (M5 at 29.8% of its capacity, the
busiest layer) and 769,615 um of wire. Repair on the routed estimates stayed
at -103 ps for over 1,000 passes and the run was stopped there. The worst
path shows why::

    Startpoint: u_slice6.wd_ready$_DFF_P_ (rising edge-triggered flip-flop clocked by cclk)
    Endpoint: u_port7 (rising edge-triggered flip-flop clocked by cclk)
         2    3.3   21.4   48.8  718.5 ^ u_slice6.wd_ready$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         ...   eight BUFx16f on the way up the partition column
                63.9   19.8 1118.1 v u_port7/wd_ready (gmp_port)
                       -468.6 1028.3   library setup time
                              -89.9   slack (VIOLATED)

The eight slices' ready registers hold the same value, so flat synthesis
merged them into one, which now drives every partition's ``wd_ready``. A
keep attribute on the register's net does not stop the merge (checked on a
small case in Yosys). The registers must be kept apart, for example by
synthesizing the slices as kept modules; this is open.

4 Not run
=========

Detailed route, GDS and sign-off of the top, flat timing and the scan shift
simulation did not run in this session.
