==========
Run record
==========

Every run that decided something is listed below, failed ones too. Slack is
in ps: setup at the slow corner (SS, 0.63 V, 100 C), hold at the fast corner
(FF) in mode func unless the row says otherwise. Area is standard-cell area
without fill. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 9 10 9 9 8 10 19

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area um2
     - Record
   * - P1-place
     - gmp_port
     - 3_place
     - +8.6
     - 0
     - +14.0 (SS)
     - -
     - -
     - 6,538
     - ``port_run1.rst``
   * - P1-cts
     - gmp_port
     - 4_1_cts
     - -114.0
     - -26,899
     - -251.3
     - -
     - -
     - 7,201
     - ``port_run1.rst``
   * - P1-repair
     - gmp_port
     - 4_3_cts_shift
     - +10.3
     - 0
     - +8.0
     - -
     - -
     - 7,319
     - ``port_run1.rst``
   * - P1-grt
     - gmp_port
     - 5_1_grt
     - +10.4
     - 0
     - +8.0
     - 0
     - -
     - 7,330
     - ``port_run1.rst``
   * - P1-drt
     - gmp_port
     - 5_2_route, second pass, stopped
     - -
     - -
     - -
     - 0
     - 13,438 (17,417 with stock layer reserves)
     - 7,330
     - ``port_run1.rst``
   * - P2-place
     - gmp_port
     - 3_place
     - +10.2
     - 0
     - +14.0 (SS)
     - -
     - -
     - 6,463
     - ``port_run2.rst``
   * - T1-place
     - gmp_ingress
     - 3_place
     - +9.9
     - 0
     - -6.4
     - -
     - -
     - 7,402
     - ``top_run1.rst``
   * - T1-cts
     - gmp_ingress
     - 4_2_cts_repair
     - -434.8
     - -3,601
     - +6.6
     - -
     - -
     - 8,656
     - ``top_run1.rst``
   * - P3-grt
     - gmp_port
     - 5_1_grt
     - +11.0
     - 0
     - +8.0
     - 0
     - -
     - 7,294
     - ``port_run3.rst``
   * - P3-final
     - gmp_port
     - 6_final, route stopped after one pass; full sign-off
     - +10.5 (sign-off)
     - 0
     - met (func); -278.7 shift SS
     - 0
     - 14,002
     - 7,294
     - ``port_run3.rst``
   * - T2-cts
     - gmp_ingress
     - 4_2_cts_repair, stopped
     - -712.1
     - -228,048
     - -30.2
     - -
     - -
     - 122,018 with partitions
     - ``top_run2.rst``
   * - T3-grt
     - gmp_ingress
     - 5_1_grt repair, stopped
     - -103.2
     - -2,455
     - -30.1 (after the tree)
     - 0
     - -
     - 121,884 with partitions
     - ``top_run2.rst``
   * - P4-place (CI)
     - gmp_port
     - 3_place, RTL and flow of ab61a4d
     - +9.4
     - 0
     - +33.0 (SS)
     - -
     - -
     - 6,411
     - README (CI sequence)
   * - P4-cts
     - gmp_port
     - 4_3_cts_shift, RTL and flow of 674665a
     - +10.3
     - 0
     - +8.0
     - -
     - -
     - 7,262
     - ``port_run3.rst``, section 7
   * - P4-grt
     - gmp_port
     - 5_1_grt, flow of f40f016
     - +9.9
     - 0
     - +7.9
     - 0
     - -
     - 7,293
     - ``port_run3.rst``, section 7
   * - P4-final
     - gmp_port
     - 6_final, route stopped after its first pass (``DRT_END_ITER=0``)
     - +12.8 (sign-off +12.8)
     - 0
     - +2.3; shift -279.2 (sign-off, SS)
     - 0
     - 14,734
     - 7,293
     - ``port_run3.rst``, section 8; ``signoff.csv``
   * - P5-grt
     - gmp_port
     - 5_1_grt, RTL and flow of acb73f9 (scratch build)
     - +10.3
     - 0
     - +7.8
     - 0
     - -
     - 7,318
     - ``port_run3.rst``, section 9
   * - T4-cts
     - gmp_ingress
     - 4_2_cts_repair, whole slices kept, stopped
     - -187 during repair
     - -
     - -
     - -
     - -
     - -
     - ``top_run3.rst``, section 1
   * - T5-cts
     - gmp_ingress
     - 4_3_cts_shift, early views, RTL of 0d9bc8a
     - -79.6
     - -27,954
     - -25.6
     - -
     - -
     - 122,443 with partitions
     - ``top_run3.rst``, section 2
   * - T5-grt
     - gmp_ingress
     - 5_1_grt, stopped during hold repair
     - -144.8 (repair)
     - -
     - -13.4 (repair)
     - 0
     - -
     - -
     - ``top_run3.rst``, section 2
   * - T6
     - gmp_ingress
     - 2_2_pdn on P4's final views, failed (PSM-0069)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_run3.rst``, section 3
   * - P6
     - gmp_port
     - 5_3_eco, stopped (RSZ-0074, then DRT-1231)
     - -19.4 (extracted)
     - -
     - +2.5
     - 0
     - 0 after 21.5 min
     - 7,313
     - ``port_run4.rst``, sections 1 and 2
   * - P7
     - gmp_port
     - 6_final and GDS, flow of 6d36875 and 9a1a76a
     - +15.7 (sign-off +15.7)
     - 0
     - +2.8
     - 0
     - 0
     - 7,311
     - ``port_run4.rst``, section 3
   * - P8
     - gmp_port
     - 6_final and GDS, shift budget of 8846a67
     - -275.8 (sign-off)
     - -14,050
     - +8.0
     - 0
     - 0
     - 7,367
     - ``port_run4.rst``, section 4
   * - P9
     - gmp_port
     - 6_final and GDS, flow of aa0e6df
     - +8.5 (sign-off)
     - 0
     - +7.4
     - 0
     - 0
     - 7,319
     - ``port_run4.rst``, section 5
   * - P10
     - gmp_port
     - 6_final and GDS, own cclk and pclk muxes on tclk (acdce6c, 6f81892)
     - +18.2 (sign-off)
     - 0
     - +3.6 (sign-off, every mode); shift +3.1
     - 0
     - 0
     - 7,374
     - ``port_run5.rst``; SIGNOFF PASS
   * - P10r
     - gmp_port
     - P10 rebuilt from synthesis to GDS after the build folder was lost (flow of 3fd3bda)
     - +18.2 (sign-off)
     - 0
     - +3.6 (sign-off, every mode); shift +3.1
     - 0
     - 0
     - 7,374
     - ``port_run5.rst``, section 6; SIGNOFF PASS (27 passed)
   * - P11
     - gmp_port
     - P10 rebuilt from synthesis to GDS after the build folder was lost again; the earliest arrivals for the ``_min`` views in a session of their own (0b264a8)
     - +18.2 (sign-off)
     - 0
     - +3.6 (sign-off, every mode); shift +3.1
     - 0
     - 0
     - 7,374
     - ``port_run5.rst``, section 7; SIGNOFF PASS (27 passed)
   * - T7
     - gmp_ingress
     - 5_1_grt on P4's views, ended during repair
     - -11.5 (after the tree)
     - -
     - +4.9
     - 0
     - -
     - -
     - ``top_run4.rst``, sections 1 and 2
   * - T8a
     - gmp_ingress
     - first pass of 5_2_route on P7's early views, stopped
     - -6.8 (global route)
     - -17.9
     - -9.0
     - 0
     - 13,419 after the first pass
     - 124,592 with partitions
     - ``top_run4.rst``, section 3
   * - T8
     - gmp_ingress
     - 6_final, rehearsal on P8's views, replaced by P9's at global route
     - +0.1 (flow, after the ECO)
     - -
     - +1.7
     - 0
     - 0
     - -
     - ``top_run4.rst``, section 4
   * - T9
     - gmp_ingress
     - 6_final and GDS on P9's views, flow of 12a987f
     - -56.5 (sign-off); +0.1 (flow)
     - -926 (sign-off)
     - -270.7 at the line ports (sign-off, SS)
     - 0
     - 0
     - 124,675 with partitions
     - ``top_run4.rst``, sections 5 and 6
   * - T10
     - gmp_ingress
     - 6_final and GDS on P10's views, flow of 8537da6 and 3d05fed
     - -19.5 (sign-off); +0.2 (flow)
     - -
     - -244.5 at the line ports (sign-off, SS, tool fault)
     - 0
     - 0
     - 125,190 with partitions
     - ``top_run5.rst``, sections 1 and 2
   * - T10b
     - gmp_ingress
     - T10 with the routed ECO stage of 94a3910, GDS
     - -31.6 (sign-off); +2.9 (flow)
     - -111.7 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault); +2.3 (flow, FF)
     - 0
     - 0
     - 125,221 with partitions
     - ``top_run5.rst``, sections 3 to 6
   * - T11
     - gmp_ingress
     - T10b from its shift tree stage, faster tclk feeds, ECO trims hold buffers (c1dca35), GDS
     - -76.6 (sign-off); -64.4 (flow, final)
     - -300.2 (sign-off)
     - +2.5 (flow, FF); shift +2.5
     - 0
     - 0
     - 125,206 with partitions
     - ``top_run6.rst``, section 3; sign-off stopped after gatesim
   * - T11b
     - gmp_ingress
     - T11 from its ECO, shift pass kept 60 ps from setup misses (06c9447), GDS
     - -31.4 (sign-off)
     - -102.7 (sign-off)
     - -244.5 at the line ports (sign-off, tool fault); shift output hold -0.2 (sign-off, FF)
     - 0
     - 0
     - 125,203 with partitions (ECO stage)
     - ``top_run6.rst``, section 4; SIGNOFF FAIL
   * - T11c
     - gmp_ingress
     - T11b with the bound at 130 ps and the output-port shift stage (3ccdc8d), GDS
     - -16.2 (sign-off and flow)
     - -47.8 (sign-off)
     - -244.5 at the line ports (sign-off, tool fault); +2.1 (flow, FF); shift +0.7
     - 0
     - 0
     - 125,212 with partitions
     - ``top_run6.rst``, sections 5 to 8; SIGNOFF OPEN
   * - T12
     - gmp_ingress
     - from the floorplan, the partition's ``_min`` views in the flow's min analysis, setup ECO stages (f767b30, 42e239a)
     - -3.9 (flow, global route)
     - -
     - +4.6 (flow, global route, FF)
     - 0 (global route)
     - 155 after the first ECO, stage stopped
     - -
     - ``top_run7.rst``, section 2
   * - T12b
     - gmp_ingress
     - from the floorplan, the model alone in the flow, memory clock buffers renamed, two setup ECO rounds (3fd3bda), GDS
     - -1.4 (sign-off)
     - -2.5 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault), all else met; +2.1 (flow, FF); shift +0.7
     - 0
     - 0
     - 125,212 with partitions
     - ``top_run7.rst``, sections 3 to 5; SIGNOFF FAIL: 27 passed, failed levels, open slack (setup -1.4 ps at SS on 2 endpoints; the line-port hold tool row)
   * - T13
     - gmp_ingress
     - from the floorplan on P11's views; useful-skew ECO, shift pass, hold ECO against the ``_min`` views and scan-input hold stage in place of the sizing rounds (fefa0a8, 5303c1d), GDS
     - -15.4 (sign-off, 3 endpoints)
     - -30.4 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault); -5.3 on 49 partition outputs into the slices (sign-off, FF); +3.0 (flow, FF); shift met
     - 0
     - 0
     - 125,221 with partitions
     - ``top_run8.rst``; SIGNOFF FAIL: 26 passed, failed slack, electrical (one slew pin), levels (only its stale pending row)
   * - T14
     - gmp_ingress
     - T13 continued from ``5_7_eco_scan_hold``: ECO stage timing SS and FF each alone with the extraction read before the SDC (``eco_corners.tcl``, d0ceeac), scan-input stage again, GDS
     - +3.7 (sign-off)
     - 0 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault), all else met at every corner in both modes; +2.89 (FF session of the stage)
     - 0
     - 0
     - 125,226 with partitions
     - ``top_run9.rst``; SIGNOFF OPEN: 28 passed, open slack (the line-port hold tool row only)
   * - T15
     - gmp_ingress
     - T14 continued from ``5_9_eco_scan_hold``: capture chains for shift hold from flat timing (``eco_capture.tcl``), their setup taken back on the extraction (``eco_capture_setup.tcl``), ``eco_corners.tcl`` and the scan-input stage again (2fd9a37, 2ccef50), GDS
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault), all else met at every corner in both modes; flat shift hold -44.8 / -48.4 / -70.2 at SS / TT / FF (55, 189, 702 endpoints; T14: 370, 1,128, 1,956)
     - 0
     - 0
     - 125,358 with partitions
     - ``top_run10.rst``; SIGNOFF OPEN: 28 passed, open slack (the line-port hold tool row only)
   * - T16a
     - gmp_ingress
     - ``eco_tclk.tcl`` on T15's ``5_13``, first attempt (not committed): crashed before any change, library cells looked up before the database was read
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_run11.rst``, section 2; no database
   * - T16b
     - gmp_ingress
     - ``eco_tclk.tcl`` second attempt (not committed): detours hung on shared nets, 100 um out and back
     - -
     - -
     - shift session after extraction: hold -40.3; top cclk tree 78 ps later at SS, every partition 8 ps later
     - -
     - 0
     - -
     - ``top_run11.rst``, section 2; replaced by ffdf7b1
   * - T16c
     - gmp_ingress
     - ``eco_tclk.tcl`` of ffdf7b1, two runs, the top's pclk tree level with its cclk tree
     - -
     - -
     - flow's shift session after the second run: hold -40.5 at the pclk synchronizers' first stages, -34.5 at u_port7's APB pins
     - -
     - 0
     - -
     - ``top_run11.rst``, section 2; the pclk goal of 946bf2b comes from these figures
   * - T16
     - gmp_ingress
     - T15 continued from ``5_13_eco_scan_hold``: tclk of the partitions' pins and the top's pclk branch set against the top's cclk tree at SS, TT and FF in shift (``eco_tclk.tcl``, run twice; ffdf7b1, 946bf2b), GDS
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault), all else met at every corner in both modes; flat shift hold -39.1 / -52.0 / -61.0 at SS / TT / FF (57, 128, 381 endpoints; T15: 55, 189, 702); 26 tclk trees within 85.5 / 95.4 / 106.4 ps (T15: 217.6 / 163.9 / 154.0)
     - 0
     - 0
     - 125,367 with partitions
     - ``top_run11.rst``; SIGNOFF OPEN: 28 passed, open slack (the line-port hold tool row only)
   * - T17
     - gmp_ingress
     - T16 continued from ``5_15_eco_tclk_trim``: ``eco_tclk.tcl`` a third time (``5_16_eco_tclk_trim2``: one buffer off u_port3's tclk chain, one onto u_port7's; dd1f208), GDS
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -244.5 at the line ports (sign-off, SS, tool fault), all else met at every corner in both modes; flat shift hold -42.4 / -34.6 / -48.2 at SS / TT / FF (63, 143, 389 endpoints); 26 tclk trees within 92.3 / 80.9 / 96.0 ps (T16: 85.5 / 95.4 / 106.4)
     - 0
     - 0
     - 125,367 with partitions
     - ``top_run12.rst``; SIGNOFF OPEN: 28 passed, open slack (the line-port hold tool row only)
   * - P11 (new machine)
     - gmp_port
     - rebuilt from synthesis on the flow of 5a6913f, GDS
     - +18.2 (sign-off)
     - 0
     - +3.6 (sign-off, all corners)
     - -
     - 0
     - 7,373.9
     - ``port_run5.rst``, section 8; SIGNOFF PASS, figures equal to P11's
   * - T18-trial1
     - gmp_ingress
     - scratch: ``eco_line_hold.tcl`` of 653505e on the rebuilt ``5_3_eco``, chains bounded by early delay
     - -
     - -
     - flat line-input shift hold +1.1 / +4.9 / -1.5 at SS / TT / FF (6 misses at FF; before: -12.6 / -40.1 / -61.1)
     - -
     - 0
     - -
     - ``top_run13.rst``, section 3; flat func setup at the line inputs fell to +22.1 where +45.7 was expected
   * - T18-trial2
     - gmp_ingress
     - scratch: ``eco_line_hold.tcl`` of b227325 on the rebuilt ``5_3_eco``, late delay bounded, inputs under +10 ps
     - -
     - -
     - flat line-input shift hold +11.7 / +9.5 / -5.0 at SS / TT / FF (24 misses at FF, 20 inputs short where setup binds)
     - -
     - 0
     - -
     - ``top_run13.rst``, section 3; flat func setup at the line inputs +35.6
   * - T18
     - gmp_ingress
     - rebuilt from synthesis on the flow of b227325 (T17's up to ``5_16``, equal figures) with ``5_17_eco_line_hold``: 501 delay cells on 496 line inputs, GDS
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -195.1 at the line ports (sign-off, SS, tool fault; T17: -244.5), all else met at every corner in both modes; flat shift hold -12.7 / -6.2 / -1.5 at SS / TT / FF (31, 7, 5 endpoints; T17: 63, 143, 389), line ports +9.2 / +2.6 / -1.5 (4 at FF)
     - 0
     - 0
     - 125,399 with partitions
     - ``top_run13.rst``; SIGNOFF OPEN: 28 passed, open slack (the line-port hold tool row only)
   * - T19-dry1
     - gmp_ingress
     - scratch: dry run of ``eco_flat_hold.tcl`` on T18's ``5_17``, chain delay summed from its own arcs
     - -
     - -
     - 73 keys, 17 without a chain (HB1 read 72 ps at a partition pin, 15.6 ps by arrival)
     - -
     - -
     - -
     - ``top_run14.rst``, section 3; the stage measures by arrival and falls back to the branch
   * - T19-dry2
     - gmp_ingress
     - scratch: dry run of ``eco_flat_hold.tcl`` of 9fd4018 on T18's ``5_17``
     - +0.29 (flow session)
     - -
     - 73 keys, 73 cells, none short
     - -
     - -
     - -
     - ``top_run14.rst``, section 3
   * - T19
     - gmp_ingress
     - T18 continued from ``5_17_eco_line_hold`` on the flow of 9fd4018: ``5_18_eco_flat_hold`` (73 delay cells at the top pins behind the flat shift hold misses), GDS
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -195.1 at the line ports (sign-off, SS, tool fault, as T18), all else met at every corner in both modes (shift +13.5 / +10.3 / +3.1); flat timing met in both modes at every corner (shift hold +3.2 / +5.6 / +3.1 at SS / TT / FF; T18: -12.7 / -6.2 / -1.5 on 31 / 7 / 5 endpoints)
     - 0
     - 0
     - 125,403 with partitions
     - ``top_run14.rst``; SIGNOFF OPEN: 28 passed, open slack (the line-port hold tool row only)
   * - B1
     - gmp_ingress
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_run1.rst``
   * - B2
     - gmp_ingress
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_run2.rst``; RTL repairs of 0758335, 12 of 12 runs, reset-skew and four-state pass
   * - P12-try1
     - gmp_port
     - 5_3_eco (stopped: 32 routing violations after the ECO's second route)
     - -18.9 (extracted, before the ECO)
     - -
     - +2.2
     - -
     - 32
     - -
     - ``port_run6.rst``, section 1; RTL of 0758335, flow of 0758335
   * - P12
     - gmp_port
     - GDS, views (flow of fa48d86)
     - +17.8 (sign-off)
     - 0
     - +3.0 (sign-off, all corners)
     - -
     - 0
     - 7,251.7
     - ``port_run6.rst``; SIGNOFF FAIL: gatesim (test=latency from random starts, open) and record (exception counts), 25 passed
   * - T20
     - gmp_ingress
     - 5_3_eco (ended with the session; superseded)
     - +76.3 (5_2_route, SS)
     - 0
     - -44.2 SS, -45.8 FF (5_2_route)
     - -
     - -
     - -
     - on P12's views (RTL of 0758335, THREADS=12); superseded by the counter repair of a65c33f before its ECO stages ran
   * - P13
     - gmp_port
     - GDS, views (RTL of a65c33f, flow of fa48d86, THREADS=8)
     - +14.2 (sign-off)
     - 0
     - +2.1 (sign-off, all corners)
     - -
     - 0
     - 7,375.5
     - ``port_run7.rst``; SIGNOFF PASS gmp_port: 26 passed (``--record``)
   * - T21
     - gmp_ingress
     - 5_5_eco_skew (stopped by hand; superseded by T22)
     - -77.7 (5_3_eco_electrical, extracted)
     - -2,683
     - +25.3 SS, +5.1 FF
     - -
     - -
     - -
     - ``top_run15.rst``; RTL of a65c33f, flow of fa48d86
   * - T22
     - gmp_ingress
     - 5_3_eco_electrical (route held at 96 to 103 violations in three starts; stopped, superseded by T23)
     - -73.7 (5_3_eco, extracted)
     - -3,492
     - +8.6 SS, +8.0 FF (5_3_eco)
     - -
     - 96
     - -
     - ``top_run16.rst``; RTL of a65c33f, flow of 9aceb64 to 84b1cb7 (synthesis buffers removed; padded ECO cells)
   * - T23
     - gmp_ingress
     - 5_1_grt (stopped in its hold repair; die 304.992 × 518.4 um)
     - -193.6 (5_1_grt, repair's figure)
     - -69,211
     - +16.2 SS, +7.0 FF (4_2_cts_repair)
     - -
     - -
     - -
     - ``top_run17.rst``; RTL of a65c33f, flow of 70f536e (east region sized on the grown cell area), reverted in 29a2f3c
   * - T24
     - gmp_ingress
     - 4_1_cts (ended with the session; repeated as T25)
     - -20.7 (3_place, estimate)
     - -1,397
     - -
     - -
     - -
     - -
     - ``top_run18.rst``; RTL of a65c33f, flow of a16e4a2 (core reset synchronizer fixed at mid-height)
   * - P13 rebuilt
     - gmp_port
     - GDS, views (new machine, ``make port THREADS=8``)
     - +14.2 (sign-off)
     - 0
     - +2.1 (sign-off, all corners)
     - -
     - 0
     - 7,375.5
     - ``port_run7.rst``, section 5; every stage figure and the picture as P13; SIGNOFF PASS gmp_port: 27 passed (without ``--record``)
   * - T25
     - gmp_ingress
     - 5_3_eco_electrical (second route left 204 violations; stage failed)
     - -82.0 (5_3_eco, extracted)
     - -10,693
     - +8.4 SS, +8.0 FF (5_3_eco)
     - 0
     - 204
     - -
     - ``top_run19.rst``; T24 repeated on a new machine, RTL of a65c33f, flow of 12c470d (``make top THREADS=12``)
   * - P13 rebuilt (2)
     - gmp_port
     - GDS, views (new machine, ``make port THREADS=8``, flow of 493daf4)
     - +14.2 (sign-off)
     - 0
     - +2.1 (sign-off, all corners)
     - -
     - 0
     - 7,375.5
     - ``top_run20.rst``; every stage figure as P13; SIGNOFF PASS gmp_port: 27 passed
   * - T26
     - gmp_ingress
     - 5_7_eco_scan_hold (``5_8_eco_corners`` still running when recorded)
     - -430.4 (5_6_eco_hold, extracted)
     - -15,391
     - -17.2 FF (5_6_eco_hold); shift -111.5 SS, -71.6 FF (5_7)
     - 0
     - 0 (sign-off ``routing`` on 5_3_eco_electrical; router 204 there)
     - -
     - ``top_run20.rst``; RTL of a65c33f, flow of 493daf4 (route violations counted, not a stop; ``make top THREADS=12``)
   * - T27
     - gmp_ingress
     - 5_17_eco_line_hold (``5_18_eco_flat_hold`` stopped on output-port keys)
     - -128.3 (5_17_eco_line_hold, extracted); -129.3 (5_12); -187.3 (5_11); -109.5 (5_8)
     - -498 (5_17, before extraction)
     - +3.6 SS (5_17); shift +3.6 SS, +1.9 FF (5_16)
     - 0
     - 0 (router's count, every route)
     - -
     - ``top_run21.rst``; T26 continued from ``5_4_eco_shift``, RTL of a65c33f, flow of 41dd730 to ef36a9c (``make top THREADS=12``, seven starts)
