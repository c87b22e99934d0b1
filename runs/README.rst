Runs
====

One row per run that reached a stage, newest last. WNS and TNS are setup at
the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty, in ns. Hold is the worst hold slack at the fast corner where the
run reached the clock tree. Area is standard-cell area in um2, macros aside.
Records of the runs that decided something are linked in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - s01
     - 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 71,363
     - 1,050,800
     - `s01 <s01_first_synthesis.rst>`_
   * - s02
     - 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 49,328
     - 783,547
     - `s01 <s01_first_synthesis.rst>`_
   * - p02
     - 8
     - placement
     - -0.844
     - -0.980
     - 
     - 
     - 
     - 80,670
     - 1,232,901
     - `p02 <p02_lanes8_placement.rst>`_
   * - p03
     - 8
     - placement
     - +0.771
     - 0
     - 
     - 
     - 
     - 80,535
     - 1,233,248
     - `p02 <p02_lanes8_placement.rst>`_
   * - p05
     - 8
     - placement
     - +0.703
     - 0
     - 
     - 2 edges (trial route)
     - 
     - 80,871
     - 1,248,917
     - `p02 <p02_lanes8_placement.rst>`_
   * - p06
     - 4
     - placement
     - +0.443
     - 0
     - 
     - 
     - 
     - 57,269
     - 951,003
     - `p06 <p06_lanes4_layout.rst>`_
   * - g07
     - 4
     - global route
     - +0.639
     - 0
     - +0.100
     - 47 tracks on 43 edges
     - 
     - 
     - 
     - `p06 <p06_lanes4_layout.rst>`_
   * - g08
     - 4
     - global route
     - +0.640
     - 0
     - +0.100
     - 7 tracks on 6 edges
     - 
     - 
     - 
     - `p06 <p06_lanes4_layout.rst>`_
   * - g09
     - 4
     - global route
     - +0.76
     - 0
     - +0.07
     - 0
     - 
     - 
     - 1,031,662
     - `p06 <p06_lanes4_layout.rst>`_
   * - r10
     - 4
     - routed, sign-off
     - +0.813
     - 0
     - -0.347
     - 0
     - 0
     - 66,674
     - 1,031,875
     - `p06 <p06_lanes4_layout.rst>`_
   * - r11
     - 4
     - routed
     - +0.827
     - 0
     - +0.056
     - 0
     - 0
     - 66,832
     - 1,032,045
     - `p06 <p06_lanes4_layout.rst>`_
   * - r12
     - 4
     - routed, sign-off
     - +0.816
     - 0
     - +0.029
     - 0
     - 0
     - 65,637
     - 1,024,100
     - `p06 <p06_lanes4_layout.rst>`_
   * - r13
     - 4
     - routed, sign-off PASS
     - +0.816
     - 0
     - +0.029
     - 0
     - 0
     - 65,637
     - 1,024,100
     - `r13 <r13_signoff.rst>`_
   * - r14
     - 4
     - routed, partial sign-off
     - +0.816
     - 0
     - +0.083
     - 0
     - 0
     - 67,096
     - 1,034,838
     - `r14 <r14_hold.rst>`_
   * - r15
     - 4
     - clean rebuild, sign-off stopped before DRC, DRC alone PASS
     - +0.816
     - 0
     - +0.083
     - 0
     - 0
     - 67,096
     - 1,034,838
     - `r15 <r15_clean_rebuild.rst>`_
   * - e01
     - 4
     - ECO on the routed r14, partial sign-off
     - +0.797
     - 0
     - +0.083
     - 0
     - 0
     - 67,128
     - 1,035,429
     - `e01 <e01_eco.rst>`_
   * - r16
     - 4
     - first release attempt, base: sign-off PASS
     - +0.816
     - 0
     - +0.083
     - 0
     - 0
     - 67,096
     - 1,034,838
     - `r16 <r16_release.rst>`_
   * - r16
     - 4
     - first release attempt, ECO: sign-off FAIL on record only
     - +0.797
     - 0
     - +0.083
     - 0
     - 0
     - 67,128
     - 1,035,429
     - `r16 <r16_release.rst>`_
   * - r17
     - 4
     - ECO whole sign-off on the r16 build: sign-off PASS
     - +0.797
     - 0
     - +0.083
     - 0
     - 0
     - 67,128
     - 1,035,429
     - `r16 <r16_release.rst>`_
   * - r18
     - 4
     - clean make signoff, base: sign-off PASS
     - +0.816
     - 0
     - +0.083
     - 0
     - 0
     - 67,096
     - 1,034,838
     - `r18 <r18_release.rst>`_
   * - r18
     - 4
     - clean make signoff, ECO: sign-off PASS
     - +0.797
     - 0
     - +0.083
     - 0
     - 0
     - 67,128
     - 1,035,429
     - `r18 <r18_release.rst>`_
   * - r19
     - 4
     - release 1.0, clean make release, base: sign-off PASS
     - +0.816
     - 0
     - +0.083
     - 0
     - 0
     - 67,096
     - 1,034,838
     - `r18 <r18_release.rst>`_
   * - r19
     - 4
     - release 1.0, clean make release, ECO: sign-off PASS
     - +0.797
     - 0
     - +0.083
     - 0
     - 0
     - 67,128
     - 1,035,429
     - `r18 <r18_release.rst>`_
   * - r20
     - 4
     - release 1.1 base with spares and metal-only ECO, partial sign-offs (flow figures)
     - +0.551
     - 0
     - +0.076
     - 0
     - 
     - 
     - 
     - `r20 <r20_spares.rst>`_
   * - r21
     - 4
     - same build, make signoff, base: sign-off PASS
     - +0.566
     - 0
     - +0.087
     - 0
     - 0
     - 68,102
     - 1,044,837
     - `r20 <r20_spares.rst>`_
   * - r21
     - 4
     - same build, make signoff, ECO: sign-off PASS
     - +0.492
     - 0
     - +0.087
     - 
     - 0
     - 68,102
     - 1,044,837
     - `r20 <r20_spares.rst>`_
   * - r22
     - 4
     - first release run of 1.1, clean make signoff, base: sign-off PASS
     - +0.766
     - 0
     - +0.116
     - 0
     - 0
     - 68,033
     - 1,041,384
     - `r22 <r22_release11.rst>`_
   * - r22
     - 4
     - first release run of 1.1, clean make signoff, ECO: sign-off PASS
     - +0.600
     - 0
     - +0.116
     - 
     - 0
     - 68,033
     - 1,041,384
     - `r22 <r22_release11.rst>`_
   * - r23
     - 4
     - release 1.1 with the flow's transition limit, clean make signoff, base: sign-off PASS
     - +0.757
     - 0
     - +0.081
     - 0
     - 0
     - 69,994
     - 1,061,687
     - `r23 <r23_release11.rst>`_
   * - r23
     - 4
     - release 1.1 with the flow's transition limit, clean make signoff, ECO: sign-off PASS
     - +0.756
     - 0
     - +0.081
     - 
     - 0
     - 69,994
     - 1,061,687
     - `r23 <r23_release11.rst>`_
   * - e02
     - 4
     - base with drive-2 spares in the locus band and the flow's limit of 0.8 ns, final (timing and layout sign-off)
     - +0.818
     - 0
     - +0.108
     - 0
     - 
     - 70,148
     - 1,069,990
     - `e02 <e02_drive2.rst>`_
   * - e02
     - 4
     - metal-only ECO on drive-2 spares, final (timing, layout and logic sign-off)
     - +0.818
     - 0
     - +0.107
     - 
     - 
     - 70,148
     - 1,069,990
     - `e02 <e02_drive2.rst>`_
   * - t4
     - 4
     - all RTL clock gates, buffer-only clock tree, pocket at 15%: power 27.16 mW
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - `t1 to t8 <t_power12.rst>`_
   * - t5
     - 4
     - t4 as a base sign-off: all but power's record pass; doubled coupling -0.013
     - +0.795
     - 
     - +0.084
     - 0
     - 
     - 
     - 
     - `t1 to t8 <t_power12.rst>`_
   * - t8
     - 4
     - t5 with transition limit 0.6 ns and setup margin 0.8 ns: doubled coupling +0.533
     - +1.084
     - 
     - +0.087
     - 0
     - 
     - 
     - 
     - `t1 to t8 <t_power12.rst>`_
   * - r24
     - 4
     - release 1.2 design, whole make signoff, base: all checks pass but the rebuilt views (still release 1.1's); power 28.74 mW, doubled coupling +0.299
     - +0.979
     - 0
     - +0.104
     - 0
     - 0
     - 70,763
     - 1,088,733
     - `r24 <r24_release12.rst>`_
   * - r24
     - 4
     - the same run, ECO: all pass but the rebuilt views; doubled coupling -0.139 at six frame switch registers
     - +0.587
     - 0
     - +0.104
     - 
     - 0
     - 70,763
     - 1,088,733
     - `r24 <r24_release12.rst>`_
   * - x1
     - 4
     - ECO alone on r24's base with the spare cost of commit e27cdf2, sign-off slack check: doubled coupling +0.327
     - +0.929
     - 0
     - +0.104
     - 
     - 
     - 70,763
     - 
     - `r24 <r24_release12.rst>`_
   * - k6
     - 4
     - r24's commit, flow to GDS at 6 threads: final DEF equal to r24's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 70,763
     - 
     - `r24 <r24_release12.rst>`_
   * - v10
     - 4
     - commit 807620b (release 1.0) rebuilt to GDS, its own sign-off's power check: 47.46 mW (clock 11.94, registers 23.91)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r24 <r24_release12.rst>`_
   * - r25
     - 4
     - release 1.2, clean make signoff, base: sign-off PASS, power 28.74 mW, doubled coupling +0.299
     - +0.979
     - 0
     - +0.104
     - 0
     - 0
     - 70,763
     - 1,088,733
     - `r25 <r25_release12.rst>`_
   * - r25
     - 4
     - release 1.2, clean make signoff, ECO: sign-off PASS, power 28.76 mW, doubled coupling +0.327
     - +0.929
     - 0
     - +0.104
     - 
     - 0
     - 70,763
     - 1,088,733
     - `r25 <r25_release12.rst>`_
   * - s8
     - 8
     - synthesis of thurso_spm8
     - 
     - 
     - 
     - 
     - 
     - 71,684
     - 1,057,444
     - `s8 <s8_derivative_synthesis.rst>`_
   * - p8a
     - 8
     - placement, no lane regions
     - +0.562
     - 0
     - 
     - 
     - 
     - 84,701
     - 1,291,528
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8b
     - 8
     - placement, regions with the lanes' registers
     - -4.052
     - -392.213
     - 
     - 
     - 
     - 94,253
     - 1,397,552
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8c
     - 8
     - placement, regions with the lanes' logic
     - -0.580
     - -1.052
     - 
     - 
     - 
     - 88,236
     - 1,326,738
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8d
     - 8
     - global route, regions with the waveform wrappers
     - -0.500
     - -6.324
     - 
     - 210
     - 
     - 87,655
     - 1,318,788
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8e
     - 8
     - global route, pin-escape bands, row C gap at 30%
     - +0.187
     - 0
     - 
     - 157
     - 
     - 85,962
     - 1,302,683
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8f
     - 8
     - global route, weight wrappers in the lane regions
     - +0.274
     - 0
     - 
     - 26
     - 
     - 85,140
     - 1,294,119
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8g
     - 8
     - global route, bands of 30 um
     - +0.323
     - 0
     - 
     - 15
     - 
     - 84,600
     - 1,289,779
     - `p8 <p8_derivative_floorplan.rst>`_
   * - p8h
     - 8
     - detailed route, geometry north-east corner at 12%
     - +0.867
     - 0
     - +0.088
     - 8
     - 0
     - 
     - 
     - `p8 <p8_derivative_floorplan.rst>`_
   * - e8a
     - 8
     - ECO on p8h's base: setup at the change -1.022
     - -1.022
     - 
     - +0.109
     - 
     - 
     - 
     - 
     - `p8 <p8_derivative_floorplan.rst>`_
   * - r26
     - 8
     - first pass, make signoff8, base: sign-off PASS, power 42.56 mW, doubled coupling +0.250
     - +0.995
     - 0
     - +0.122
     - 6
     - 0
     - 96,782
     - 1,417,446
     - `r26 <r26_derivative_first_pass.rst>`_
   * - r26
     - 8
     - first pass, make signoff8, ECO: sign-off FAIL in gatesim (ECO bench aim at eight lanes, fixed, r26g), doubled coupling +0.263
     - +0.994
     - 0
     - +0.114
     - 
     - 0
     - 96,782
     - 1,417,446
     - `r26 <r26_derivative_first_pass.rst>`_
   * - r26g
     - 8
     - ECO of r26, design, bench and gatesim again with the fixed ECO bench: 14, 16 and 22 of 22 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r26 <r26_derivative_first_pass.rst>`_
   * - t8a
     - 8
     - trial to GDS, no margin, limit 1.0 ns: doubled coupling -0.586, 41.71 mW
     - +0.649
     - 0
     - +0.081
     - 8
     - 0
     - 92,325
     - 
     - `t8 <t8_coupling.rst>`_
   * - t8b
     - 8
     - trial to GDS, spacing on SRAM input buses: doubled coupling -0.484, 41.52 mW
     - +0.773
     - 0
     - +0.105
     - 32
     - 0
     - 
     - 
     - `t8 <t8_coupling.rst>`_
   * - t8c
     - 8
     - trial to GDS, spacing on near-critical long nets: doubled coupling -0.310, 41.51 mW
     - +0.671
     - 0
     - +0.105
     - 58
     - 0
     - 
     - 
     - `t8 <t8_coupling.rst>`_
   * - t8d
     - 8
     - trial to GDS, t8c and a margin at the SRAM input registers: doubled coupling +0.215, 41.53 mW
     - +0.385
     - 0
     - +0.096
     - 105
     - 0
     - 
     - 
     - `t8 <t8_coupling.rst>`_
   * - a1
     - 8
     - trial to GDS, memory access stage, no margin, limit 1.0 ns: doubled coupling -0.428
     - +0.618
     - 0
     - +0.097
     - 9
     - 0
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - a2
     - 8
     - trial to GDS, a1 with the kit's 2.5 ns limit alone: doubled coupling -2.243
     - +0.458
     - 0
     - +0.085
     - 14
     - 0
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - b1
     - 8
     - global route, core_clk pin level with the macro block's middle
     - +0.68
     - 0
     - 
     - 8
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - b2
     - 8
     - global route, b1 with the phasor unit in the front-end column
     - +0.76
     - 0
     - 
     - 9
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - c1
     - 8
     - global route, b2 with 90 um corridors
     - +0.45
     - 0
     - 
     - 4
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - c2
     - 8
     - global route, 90 um corridors alone
     - +0.78
     - 0
     - 
     - 7
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - d1
     - 8
     - global route, c1 with every SRAM pin face at 40%
     - +0.59
     - 0
     - 
     - 12
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - d2
     - 8
     - global route, b2 with every SRAM pin face at 40%
     - +0.47
     - 0
     - 
     - 16
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - e1
     - 8
     - global route, c1 with a corner square 240 um wide
     - +0.41
     - 0
     - 
     - 10
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - e2
     - 8
     - global route, b2 with 110 um corridors
     - +0.67
     - 0
     - 
     - 35
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - f1
     - 8
     - trial to GDS, registered read word, trunk of buf_16, release floorplan: doubled coupling +0.277
     - +0.542
     - 0
     - +0.103
     - 5
     - 0
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - h1
     - 8
     - global route, f1 with the geometry SRAM 100 um into the front end
     - +0.54
     - 0
     - 
     - 21
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - g1
     - 8
     - global route, f1 without the geometry corner square
     - +0.69
     - 0
     - 
     - 21
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - g2
     - 8
     - global route, f1 with the corner square at 40%
     - +0.73
     - 0
     - 
     - 26
     - 
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - r27
     - 8
     - pre-release build of the committed flow, both revisions to views; ECO 163 spares, 0 cells moved
     - +0.62
     - 0
     - 
     - 5
     - 0
     - 
     - 
     - `r27 <r27_derivative_closure.rst>`_
   * - r28
     - 8
     - release 2.0 run, make signoff8, base: sign-off FAIL in goals alone (workload_ns 338,533 under 339,000), 40.80 mW, doubled coupling +0.277
     - +0.542
     - 0
     - +0.103
     - 5
     - 0
     - 93,998
     - 1,391,799
     - `r28 <r28_release20_run.rst>`_
   * - r28
     - 8
     - release 2.0 run, ECO: sign-off FAIL in goals alone (workload_ns), 40.81 mW, doubled coupling +0.279
     - +0.542
     - 0
     - +0.103
     - 
     - 0
     - 93,998
     - 1,391,799
     - `r28 <r28_release20_run.rst>`_
   * - r28p
     - 8
     - bench, power and goals on r28's layout with the fixed workload end: workload_ns 347,086 passes its floor, 40.99 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r28 <r28_release20_run.rst>`_
   * - m1
     - 4
     - first build with the ring node's reset synchroniser, ECO: +0.019 ns on the flow's extraction at refill_ready (reset branch on the synchroniser's mux)
     - +0.766
     - 0
     - +0.109
     - 0
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - m1
     - 8
     - first build with the ring node's reset synchroniser, stopped at global route
     - 
     - 
     - 
     - 18
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k1
     - 8
     - lane regions 50 um from the middle rows' pin faces
     - 
     - 
     - 
     - 26
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k2
     - 8
     - corner square moved onto the geometry SRAM's face, 240 x 160 um
     - 
     - 
     - 
     - 12
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k3
     - 8
     - k1 and k2
     - 
     - 
     - 
     - 21
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k4
     - 8
     - ring of 80 um at 40% round the corner square
     - 
     - 
     - 
     - 26
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k5
     - 8
     - that ring at 25%
     - 
     - 
     - 
     - 18
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k6
     - 8
     - corner square cut to 40 um north of the face
     - 
     - 
     - 
     - 32
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - k7
     - 8
     - band 240 um west of the corner, 40 um north of the face, off lane 1's region (release floorplan)
     - +0.410
     - 0
     - +0.080
     - 8
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - l1
     - 4
     - spare band centred on the frame unit; ECO +1.018, change +2.560 (routed with an allowance of 1)
     - +1.018
     - 0
     - +0.117
     - 1
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - l2
     - 4
     - l1 and a square at the geometry SRAM's south-west corner
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - l3a
     - 4
     - l1 and the old band's row at 12%; ECO change +2.990
     - +0.971
     - 0
     - +0.081
     - 0
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - l3b
     - 4
     - l1 and the old band's row at 30% (release flow); ECO change +2.821
     - +0.775
     - 0
     - +0.091
     - 0
     - 
     - 
     - 
     - `r29 <r29_ring_reset_release.rst>`_
   * - r30
     - 4
     - release 1.3 run on bb3a0c5, base: SIGNOFF PASS, 28.23 mW, doubled coupling +0.052
     - +0.780
     - 0
     - +0.089
     - 0
     - 0
     - 69,997
     - 1,082,799
     - `r29 <r29_ring_reset_release.rst>`_
   * - r30
     - 4
     - ECO: SIGNOFF FAIL in rebuilt alone (ECO views committed before the script change), doubled coupling +0.051
     - +0.780
     - 0
     - +0.089
     - 
     - 0
     - 69,997
     - 1,082,799
     - `r29 <r29_ring_reset_release.rst>`_
   * - r31
     - 8
     - release 2.1 run, base: SIGNOFF PASS, 40.10 mW, doubled coupling +0.016
     - +0.501
     - 0
     - +0.077
     - 8
     - 0
     - 93,102
     - 1,385,017
     - `r29 <r29_ring_reset_release.rst>`_
   * - r31
     - 8
     - release 2.1 run, ECO: SIGNOFF PASS, 40.11 mW, doubled coupling +0.016
     - +0.501
     - 0
     - +0.077
     - 
     - 0
     - 93,102
     - 1,385,017
     - `r29 <r29_ring_reset_release.rst>`_
   * - r32
     - 4
     - release 1.3 run on e59ea03, base: SIGNOFF PASS, 28.23 mW, doubled coupling +0.052
     - +0.780
     - 0
     - +0.089
     - 0
     - 0
     - 69,997
     - 1,082,799
     - `r29 <r29_ring_reset_release.rst>`_
   * - r32
     - 4
     - release 1.3 run, ECO: SIGNOFF PASS, 28.23 mW, doubled coupling +0.051
     - +0.780
     - 0
     - +0.089
     - 
     - 0
     - 69,997
     - 1,082,799
     - `r29 <r29_ring_reset_release.rst>`_
   * - r33a
     - 4
     - ring node reset sample: spare band on the sine SRAM, placement stops (FLW-0991)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r33b
     - 4
     - band moved off the SRAMs: one edge at the geometry SRAM north-east corner
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r33c
     - 4
     - 12% box at that corner: one edge at the north-west corner
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r33
     - 4
     - routes with a Metal2 reserve of 0.55 (release flow), slack and electrical of the sign-off, doubled coupling +0.374
     - +1.055
     - 0
     - +0.077
     - 0
     - 
     - 70,999
     - 1,090,924
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r33
     - 8
     - derivative with the sample; ECO fanout 9 at rebuffer8008, then bounded; doubled coupling +0.308
     - +0.547
     - 0
     - +0.087
     - 5
     - 
     - 94,079
     - 1,395,268
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r34
     - 4
     - release 1.4 run, base: SIGNOFF PASS, 29.09 mW, doubled coupling +0.374
     - +1.055
     - 0
     - +0.077
     - 0
     - 0
     - 70,999
     - 1,090,924
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r34
     - 4
     - release 1.4 run, ECO: SIGNOFF PASS, 29.09 mW, doubled coupling +0.375
     - +1.054
     - 0
     - +0.077
     - 
     - 0
     - 70,999
     - 1,090,924
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r35
     - 8
     - release 2.2 run, base: SIGNOFF PASS, 40.61 mW, doubled coupling +0.308
     - +0.547
     - 0
     - +0.087
     - 5
     - 0
     - 94,079
     - 1,395,268
     - `r33 <r33_ring_reset_sample.rst>`_
   * - r35
     - 8
     - release 2.2 run, ECO: SIGNOFF PASS, 40.63 mW, doubled coupling +0.309
     - +0.548
     - 0
     - +0.087
     - 
     - 0
     - 94,079
     - 1,395,268
     - `r33 <r33_ring_reset_sample.rst>`_
