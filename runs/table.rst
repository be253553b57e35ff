Run table
=========

One row per run that reached a stage worth recording. Timing is at the slow corner (SS,
0.63 V, 100 C, LVT) with the 5% derates and the 30 ps setup uncertainty; before the clock
tree the clocks are ideal. Hold is given once a tree exists. Area is standard-cell area
(macros excluded). A dash means the stage has no such figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - dd0f2a7
     - acl_slice
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,598
   * - r01
     - dd0f2a7
     - acl_top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,902
   * - r02
     - dd0f2a7
     - acl_slice
     - detailed placement
     - -63
     - -1.43
     - \-
     - \-
     - \-
     - 4,283
   * - r02
     - fafe4d4
     - acl_slice
     - detailed placement
     - -3
     - -0.003
     - \-
     - \-
     - \-
     - 4,171
   * - r03
     - dd0f2a7
     - acl_top
     - detailed placement (failed, 839 cells)
     - -1,800 (global placement)
     - -213.6
     - \-
     - \-
     - \-
     - \-
   * - r03
     - fbf8168
     - acl_top
     - detailed placement
     - -826
     - -239.3
     - \-
     - \-
     - \-
     - 5,382
   * - r06
     - fc8a209
     - acl_slice
     - clock tree
     - -1.4
     - -0.001
     - +14.7
     - \-
     - \-
     - 4,831
   * - r06
     - fc8a209
     - acl_slice
     - global route
     - -17.8
     - -1.66
     - +1.4
     - 0
     - \-
     - 4,905
   * - r06
     - fc8a209
     - acl_slice
     - detailed route, extracted
     - -13.8
     - -0.33
     - +7.0
     - \-
     - 5
     - \-
   * - r06
     - fc8a209
     - acl_slice
     - timing ECO, GDS, sign-off
     - +10.2
     - 0
     - +6.8
     - \-
     - 5
     - 4,800
   * - r06
     - scratch copy
     - acl_slice
     - rows 2.16 um apart, timing ECO (not adopted)
     - +10.8
     - 0
     - +6.5
     - \-
     - 3
     - \-
   * - r07
     - 2043d26
     - acl_top
     - detailed placement (placed slice's abstract)
     - -59.5
     - -1.31
     - \-
     - \-
     - \-
     - 5,523
   * - r07
     - 2043d26
     - acl_top
     - detailed placement (routed slice's views)
     - -474
     - -23.2
     - \-
     - \-
     - \-
     - 5,625
   * - r07
     - 2043d26
     - acl_top
     - clock tree (global route stopped)
     - -595
     - -222.2
     - -204
     - \-
     - \-
     - 6,343
   * - r09
     - 5a7a55c
     - acl_slice
     - timing ECO, views (rows 2.16 um apart, M5 strips at the pin edges, M6 band 0.42)
     - +10.1
     - 0
     - +2.8
     - 0
     - 1
     - \-
   * - r09
     - 01e5abf
     - acl_slice
     - whole sign-off run, SIGNOFF PASS (M5 strips at both side edges)
     - +10.5
     - 0
     - +3.0
     - 0
     - 0
     - 4,771
   * - r10
     - 5a7a55c
     - acl_top
     - detailed placement (scan ports above the columns, r09 first-run slice views)
     - -115.6
     - -20.0
     - \-
     - \-
     - \-
     - 5,605
   * - r10
     - 5a7a55c
     - acl_top
     - clock tree (own trunk, r09 first-run slice views)
     - -147.0
     - -57.2
     - -55
     - \-
     - \-
     - 7,929
   * - r10
     - 856325f
     - acl_top
     - clock tree (own trunk, r09 second-run slice views)
     - -159.6
     - -65.9
     - -23
     - \-
     - \-
     - 7,979
   * - r11
     - 719dc2e
     - acl_top
     - placement (crossbar stage, row copies, anchors)
     - -60.1
     - -0.38
     - \-
     - \-
     - \-
     - 7,090
   * - r11
     - 719dc2e
     - acl_top
     - clock tree
     - -155.3
     - -11.3
     - -84
     - \-
     - \-
     - 10,302
   * - r11
     - 719dc2e
     - acl_top
     - global route probe (5 iterations)
     - \-
     - \-
     - \-
     - 140,255
     - \-
     - \-
   * - r11
     - c125aaf
     - acl_top
     - clock tree (merge changes, flags under the north strip)
     - -127.4
     - -1.3
     - +14.7
     - \-
     - \-
     - 8,471
   * - r12
     - 22dc77b
     - acl_top
     - placement (variant A, probe of 5 iterations)
     - -99.0
     - -8.7
     - \-
     - 8,480
     - \-
     - 7,490
   * - r12
     - 22dc77b
     - acl_top
     - clock tree (variant A)
     - -114.0
     - -82.5
     - -130.8
     - \-
     - \-
     - 10,275
   * - r12
     - bb470e9
     - acl_top
     - clock tree (variant C, 720 x 360 um)
     - -63.6
     - -3.6
     - -22.7
     - 12,662 (probe, 25%); 1,042 (probe, 10%)
     - \-
     - 9,679
   * - r12
     - 79b0a34
     - acl_top
     - clock tree (variant D, 740 x 370 um)
     - -76.1
     - -3.7
     - +10.1
     - \-
     - \-
     - 9,596
   * - r12
     - 79b0a34
     - acl_top
     - global route (variant D, 30 iterations, 10%)
     - \-
     - \-
     - \-
     - 294
     - \-
     - \-
   * - r13
     - dd27a3d
     - acl_top
     - clock tree
     - -52.3
     - -10.2
     - +13.8
     - \-
     - \-
     - 9,659
   * - r13
     - 4588ac7
     - acl_top
     - global route, setup repaired (hold not repaired)
     - -63.1
     - -48.0
     - -47.1
     - 44
     - \-
     - 9,874
   * - r14
     - 0372646
     - acl_slice
     - views, sign-off (clean rebuild)
     - +10.5
     - 0.0
     - +3.0
     - 0
     - 0
     - 4,771
   * - r14
     - addaa15
     - acl_top
     - detailed placement
     - -73.0
     - -13.0
     - \-
     - \-
     - \-
     - 7,563
   * - r14
     - addaa15
     - acl_top
     - clock tree
     - -35.2
     - -1.9
     - +14.7
     - \-
     - \-
     - 9,764
   * - r14
     - addaa15
     - acl_top
     - global route, setup repaired (hold not repaired)
     - -24.5
     - -0.7
     - -41.8
     - 16
     - \-
     - 9,971
   * - r14
     - addaa15
     - acl_top
     - detailed route capped at two iterations, setup ECO (extracted)
     - -93.6
     - -14.8
     - -102.7
     - \-
     - 35,666 (router)
     - 9,972
   * - r15
     - 7027b95
     - acl_slice
     - views, sign-off (clean rebuild, record figures refreshed)
     - +10.5
     - 0.0
     - +3.0
     - 0
     - 0
     - 4,771
   * - r15
     - 7027b95
     - acl_top
     - detailed placement (slice's post-tree views)
     - -109.9
     - -4.8
     - \-
     - \-
     - \-
     - 7,533
   * - r15
     - 7027b95
     - acl_top
     - clock tree
     - -49.9
     - -2.6
     - +11.0
     - \-
     - \-
     - 9,590
   * - r15
     - 7027b95
     - acl_top
     - global route, setup repaired (hold not repaired)
     - -81.4
     - -55.9
     - -39.0
     - 49
     - \-
     - 9,786
   * - r15
     - 7027b95
     - acl_top
     - detailed route, stopped in the third iteration
     - \-
     - \-
     - \-
     - \-
     - 37,150 (router)
     - 9,786
   * - r15
     - 7027b95 + die 780 x 390 um
     - acl_top
     - detailed placement (trial)
     - -67.1
     - -3.0
     - \-
     - \-
     - \-
     - 7,679
   * - r15
     - 7027b95 + die 780 x 390 um
     - acl_top
     - clock tree (trial)
     - -12.2
     - -0.09
     - +14.8
     - \-
     - \-
     - 9,618
   * - r15
     - 7027b95 + die 780 x 390 um
     - acl_top
     - global route, setup repaired (trial; hold not repaired)
     - -56.0
     - -7.9
     - -35.9
     - 107
     - \-
     - 9,819
   * - r16
     - 3d435dd
     - acl_top
     - detailed route, stopped in iteration 7 (stages up to global route from the r15 trial)
     - \-
     - \-
     - \-
     - \-
     - 6,946 (router, after iteration 6)
     - 9,819
   * - r16
     - 3d435dd + top target density 0.30
     - acl_top
     - detailed placement (trial)
     - -1,359.2
     - -4,569.9
     - \-
     - \-
     - \-
     - 7,882
   * - r16
     - 3d435dd + 35 um north band
     - acl_top
     - detailed placement (trial)
     - -140.3
     - -9.1
     - \-
     - \-
     - \-
     - 7,854
   * - r17
     - 58d8efd + TOP_NORTH_BAND=35
     - acl_top
     - detailed placement
     - -165.2
     - -10.0
     - \-
     - \-
     - \-
     - 7,850
   * - r17
     - 58d8efd + TOP_NORTH_BAND=35
     - acl_top
     - global route, setup repaired (hold not repaired)
     - -20.4
     - -0.02
     - -199.7
     - 0
     - \-
     - 11,028
   * - r18
     - 58d8efd (stages of r16)
     - acl_top
     - detailed route capped at two iterations, setup and hold ECOs, final, GDS, sign-off
       (configuration of e6e0182)
     - -102.6
     - -5.6
     - -28.6
     - \-
     - 33,513 (router, after the hold ECO's route); 1,032 shorts at sign-off
     - 9,853
   * - r19
     - c1526d4 (stages of r17)
     - acl_top
     - detailed route, stopped in its second iteration
     - \-
     - \-
     - \-
     - 0
     - 93,522 (router, after iteration 0)
     - 11,028
   * - r19
     - 1a5c0eb, band 35 um
     - acl_top
     - detailed placement with setup repair
     - -81.9
     - -4.1
     - \-
     - \-
     - \-
     - 7,846 (before the repair)
   * - r19
     - 1a5c0eb, band 35 um
     - acl_top
     - clock tree, repaired
     - -122.3
     - -12.8
     - +14.5
     - \-
     - \-
     - 10,177
   * - r19
     - 1a5c0eb, no band
     - acl_top
     - detailed placement with setup repair
     - -44.7
     - -0.25
     - \-
     - \-
     - \-
     - 7,641 (before the repair)
   * - r19
     - 1a5c0eb, no band
     - acl_top
     - clock tree, repaired
     - -133.2
     - -4.8
     - +14.7
     - \-
     - \-
     - 9,558
   * - r19
     - 1a5c0eb, no band
     - acl_top
     - global route, before repair
     - -274.3
     - -488.1
     - -63.1
     - 10
     - \-
     - 9,567
   * - r19
     - 1a5c0eb, no band
     - acl_top
     - global route, setup repaired (hold left to the ECO)
     - -87.3
     - -3.2
     - -63.1
     - 10
     - \-
     - 9,725
   * - r19
     - 1a5c0eb, band 35 um
     - acl_top
     - global route, before repair
     - -83.4
     - -3.8
     - -2.9
     - 0
     - \-
     - 10,181
   * - r19
     - 1a5c0eb, band 35 um
     - acl_top
     - global route, setup repaired (hold left to the ECO)
     - +8.6
     - 0.0
     - -11.4
     - 0
     - \-
     - 10,212
   * - r20
     - 1a5c0eb, band 35 um
     - acl_top
     - detailed route, stopped in its second iteration
     - \-
     - \-
     - \-
     - 0
     - 85,571 (router, after iteration 0)
     - 10,212
   * - r20
     - 7be8143, narrow via stacks
     - acl_top
     - global route, setup repaired (hold left to the ECO)
     - +6.2
     - 0.0
     - -10.7
     - 0
     - \-
     - 10,211
   * - r21
     - 0b7688a, narrow via stacks (clean rebuild)
     - acl_top
     - detailed route, capped at four iterations
     - \-
     - \-
     - \-
     - 0
     - 16,013 (router, after iteration 3)
     - 10,211
   * - r21
     - trial of TOP_STRIP_PAIR_STEP=2 on 0b7688a
     - acl_top
     - global route, setup repaired (hold left to the ECO)
     - -77.6
     - -46.6
     - -1.5
     - 10
     - \-
     - 10,257
   * - r21
     - trial of TOP_STRIP_PAIR_STEP=2 on 0b7688a
     - acl_top
     - detailed route, capped at two iterations
     - \-
     - \-
     - \-
     - 10
     - 11,725 (router, after iteration 1)
     - 10,257
   * - r22
     - f9a5ade, slice from its global route
     - acl_slice
     - detailed route, ECO, final, views; whole sign-off run (SIGNOFF PASS)
     - +10.5
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,771
   * - r22
     - 0c86ee7, r21's trial route
     - acl_top
     - setup ECO on the route of two iterations
     - -93.3
     - -1.1
     - -15.7 (FF, before the hold ECO)
     - 10
     - 11,725 (router, route stage)
     - 10,257
   * - r22
     - 0c86ee7 with TOP_ECO_ROUTE_ITERATIONS=0
     - acl_top
     - hold ECO with its route capped at iteration 0, final, GDS; whole sign-off run
     - -94.0
     - -1.4
     - -5.8 (FF)
     - 10
     - 21,342 (router); 1,616 (deck, a fifth of the windows)
     - 10,299
   * - r22
     - ebd7ae5, the fixed floorplan (channel straps to the slices' edges)
     - acl_top
     - global route, setup repaired (hold left to the ECO)
     - -50.3
     - -3.2
     - -2.8 (FF)
     - 9 (first route)
     - \-
     - 10,252
   * - r23
     - 2b4ea6e, empty build folder
     - acl_slice
     - synthesis to views; whole sign-off run (SIGNOFF PASS, record renewed)
     - +10.5
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 4,771
   * - r23
     - 2b4ea6e, empty build folder
     - acl_top
     - global route, setup repaired (hold left to the ECO)
     - -50.3
     - -3.2
     - -2.8 (FF)
     - 9 (first route)
     - \-
     - 10,252
   * - r23
     - 2b4ea6e with TOP_ECO_ROUTE_ITERATIONS=0
     - acl_top
     - route (two iterations), setup ECO, hold ECO with its route capped at iteration 0, final,
       GDS, views; sign-off run without the mutant check
     - -47.5
     - -0.28
     - +5.5 (FF, functional); -40.8 (SS, shift, ``scan_en``)
     - 9
     - 24,461 (router); 23,263 (sign-off's routing check)
     - 10,292
   * - r24
     - 83a1012
     - acl_top
     - from the scan stage (r23's placement) to global route, setup repaired (hold left to the ECO)
     - -41.9
     - -12.96
     - -16.9 (FF)
     - 8 (first route)
     - \-
     - 10,265
   * - r24
     - e45f178 with TOP_ECO_ROUTE_ITERATIONS=0
     - acl_top
     - route (two iterations), setup ECO, hold ECO with its route capped at iteration 0, setup
       swaps, final, GDS, views; sign-off run without the mutant check
     - -39.2
     - -0.15
     - +5.4 (FF, flow); both modes pass at sign-off
     - 8
     - 22,245 (router); 21,367 (sign-off's routing check)
     - 10,319
   * - r25
     - 73b7191
     - acl_top
     - clean rebuild on the flow's defaults through the hold ECO (route capped at iteration 0),
       setup swaps, final and GDS, with r24's figures at every stage
     - -39.2
     - -0.14
     - +5.4 (FF, flow)
     - 8 (first route)
     - 22,245 (router)
     - 10,319
   * - r25
     - 73b7191
     - acl_slice
     - clean rebuild on the flow's defaults to the views; whole sign-off run (``make
       signoff-acl_slice``), SIGNOFF PASS
     - +10.48
     - 0.00
     - +2.96 (FF, sign-off)
     - \-
     - 0 (router)
     - \-
   * - r26
     - c28f989
     - acl_top
     - clean rebuild on the flow's defaults, second machine: every stage's figures as r24 and r25;
       ``make signoff-acl_top`` (one core) started, not ended within the session
     - -39.2
     - -0.14
     - +5.4 (FF, flow)
     - 8 (first route)
     - 22,245 (router)
     - 10,319
   * - r26
     - c28f989
     - acl_slice
     - clean rebuild on the flow's defaults to the views; whole sign-off run (``make
       signoff-acl_slice``), SIGNOFF PASS
     - +10.48
     - 0.00
     - +2.96 (FF, sign-off)
     - \-
     - 0 (router)
     - \-
