Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) for a 1.0 ns core clock. The record of each run is in the file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-descriptors
     - d93ba5b
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 38,691
     - 32,100
   * - place-1
     - f2d3d93
     - placement
     - +0.080
     - 0
     - 
     - 
     - 
     - 38,320
     - 33,331
   * - cts-1
     - 71c7441
     - clock tree (failed, RSZ-0060)
     - -1.384 before repair
     - 
     - -0.118 before repair
     - 
     - 
     - 
     - 
   * - route-1
     - 7df6c17
     - global route (stopped at its gate)
     - -0.023
     - 
     - +0.015 (FF)
     - 0
     - 
     - 49,094
     - 34,373
   * - route-2
     - 5b36133
     - detailed route, GDS, views
     - +0.007 (flow), -0.337 (sign-off)
     - 
     - -0.005 (FF)
     - 0
     - 0
     - 49,121
     - 34,378
   * - route-3
     - 483e3d8
     - global route (stopped at its gate)
     - -0.074
     - 
     - +0.015 (FF)
     - 0
     - 
     - 49,648
     - 34,413
   * - route-4
     - f04f4c3
     - GDS, views, whole sign-off
     - -0.008 (sign-off)
     - -0.085
     - +0.010 (FF)
     - 0
     - 0
     - 51,941
     - 34,579
   * - route-6
     - 539c881
     - global route (target)
     - +0.004
     - 
     - +0.024 (FF)
     - 0
     - 
     - 54,387
     - 34,890
   * - route-5
     - 4cf7203
     - GDS, views, whole sign-off (cloned clock gate)
     - -0.025 (sign-off)
     - -0.148
     - +0.001 (FF)
     - 0
     - 0
     - 54,451
     - 34,893
   * - route-7
     - 3b765ce
     - clock tree (open-clock-pin guard)
     - +0.066 (stitch)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-1
     - 6849fb8 (stage script not kept)
     - ECO on route-5, stopped in detailed route
     - -0.023
     - -0.164
     - +0.006 (FF)
     - 
     - 2,270 (unfinished)
     - 
     - 
   * - route-8
     - eefcb90
     - sign-off (clocks and electrical open)
     - +0.009
     - 0
     - +0.008 (FF)
     - 0
     - 0
     - 50,091
     - 34,632
   * - route-9
     - 5363a39
     - clock tree (stopped by hand)
     - +0.033 (stitch)
     - 
     - -0.044 (FF, tree)
     - 
     - 
     - 
     - 
   * - route-10
     - 721a6aa
     - clock tree (stopped by hand)
     - +0.003 (tree)
     - 
     - -0.033 (FF, tree)
     - 
     - 
     - 
     - 
   * - route-11
     - 805b0da
     - sign-off (slack, clocks and electrical failed)
     - -0.044
     - -0.864
     - +0.003 (FF)
     - 0
     - 0
     - 51,385
     - 34,786
   * - route-12
     - 63f9c00
     - sign-off (one port buffer open)
     - +0.022
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 50,951
     - 34,566
   * - route-13
     - 108156e
     - sign-off, SIGNOFF PASS
     - +0.017
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 53,701
     - 34,767
   * - route-14
     - 87feafb
     - sign-off, SIGNOFF PASS; skew at SS, RC check and own stage margin missed
     - +0.016
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 53,805
     - 34,771
   * - route-15
     - b22e4d1
     - detailed route, stopped in the ECO
     - +0.023
     - 0
     - -0.002 (FF)
     - 0
     - 0
     - 
     - 
   * - route-16
     - 9b4426d
     - sign-off, SIGNOFF PASS; every project check passes
     - +0.012
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - 57,395
     - 35,033
   * - hold-1
     - 465eff0 (route-16's databases, scripts not kept)
     - analysis of route-16's hold buffers and losses, hold and trunk fits
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-2
     - b0e9c22
     - ECO on route-16, stopped in detailed route (DRT-1231)
     - +0.020 before the ECO
     - 0
     - +0.008 (FF) before the ECO
     - 
     - 758 (unfinished)
     - 
     - 
   * - cts-2
     - b0e9c22
     - global route, from route-16's stitched database
     - +0.039
     - 0
     - +0.015 (FF)
     - 0
     - 
     - 
     - 
   * - route-17
     - b0e9c22, ECO of 5ed424a
     - sign-off, SIGNOFF PASS; stage margins missed (global-route hold 38.5 ps lost, margin 15)
     - +0.012
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - 44,648
     - 34,107
   * - cts-3
     - d2453a6
     - global route, from route-17's stitched database
     - +0.036
     - 0
     - +0.022 (FF)
     - 0
     - 
     - 
     - 
   * - route-18
     - d607842
     - sign-off, SIGNOFF FAIL (one slew pin at 329.3 ps after the ECO's full route); 4,755 hold buffers; RC check missed on one path (-10.65%)
     - +0.017
     - 0
     - +0.010 (FF)
     - 0
     - 0
     - 46,641
     - 34,252
   * - eco-3
     - d607842, routing part changed
     - ECO on route-18, touched nets and their neighbours routed again; 781 violations left, 735 of them on clock nets
     - +0.017
     - 0
     - +0.008 (FF)
     - 
     - 781
     - 46,641
     - 34,252
   * - route-19
     - 1e21d6d (sign-off again at 15f2ec6)
     - sign-off, SIGNOFF PASS after the stale slew row was removed from signoff/pending; port repairs C18 and C19; 4,348 hold buffers; RC check missed on its mean (3.44%)
     - +0.014
     - 0
     - +0.010 (FF)
     - 0
     - 0
     - 46,636
     - 34,262
   * - route-20
     - c57b8c8 (sign-off again at 8a102f4)
     - sign-off, SIGNOFF PASS; core reset synchronizer at the centre and wires split at 100 um; RC check passes (2.78%); stage margins missed on placement setup (197.7 ps) and global-route hold (28.4 ps)
     - +0.026
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - 47,714
     - 34,354
   * - route-21
     - 1195612 (sign-off again at dc4ccd1)
     - sign-off, SIGNOFF PASS; scan links repaired at stitching and clock nets estimated on their global routes; RC check passes (2.29%); every stage loss within its margin, one full run of three; a first build at 23ce786 stopped at the tree stage (ODB-0445)
     - +0.006
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 47,341
     - 34,328
   * - route-22
     - 8addaac
     - sign-off, SIGNOFF PASS; second full run of the present flow, a clean build that repeats route-21 exactly (same final DEF and netlist, same GDS shapes); RC check passes (2.29%)
     - +0.006
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 47,341
     - 34,328
   * - route-23
     - 7eb275b
     - sign-off, SIGNOFF PASS; third full run of the present flow, detailed routing and the ECO at twelve threads; repeats route-21 exactly (same final DEF and netlist); RC check passes (2.29%); stage margins met over route-21 to route-23
     - +0.006
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 47,341
     - 34,328
