Runs
====

One row for each run of the flow that decided something. Setup figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainties; hold is at the fast corner. Slack is on clk_core in
the func mode unless the row says otherwise. Threads is the flow's ``THREADS`` for a build and the sign-off
command's ``-j`` for a sign-off run. Overflow is counted after the first global route, against the capacity
less the 25% layer adjustment. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-16
     - e188325
     - 4
     - synthesis, ``HIST_BINS`` = 16
     - \-167 (ideal, before repair)
     - \-
     - \-
     - \-
     - \-
     - 74,525
     - 15,031
     - ``01_first_synthesis.rst``
   * - synth-8
     - e188325
     - 4
     - synthesis, ``HIST_BINS`` = 8
     - \-181 (ideal, before repair)
     - \-
     - \-
     - \-
     - \-
     - 70,731
     - 14,521
     - ``01_first_synthesis.rst``
   * - place-1
     - 262e5e3
     - 4
     - detailed placement, ideal clocks
     - +7.4
     - 0
     - \-
     - \-
     - \-
     - 78,792
     - 16,339
     - ``02_first_placement.rst``
   * - route-1
     - f800b0c
     - 4
     - final, GDS, views
     - +24.6
     - 0
     - +7.9
     - 7 tracks at global route
     - 0 (router)
     - 79,180
     - 13,016 (cells)
     - ``03_first_route.rst``
   * - signoff-1
     - f800b0c
     - 4 (-j)
     - full sign-off of route-1
     - +21.3
     - \-
     - +7.3
     - \-
     - drc failed (2 rules)
     - 79,180
     - 31,049 (die)
     - ``04_first_signoff.rst``
   * - route-2
     - 994d469
     - 8
     - final, GDS, views
     - +34.3
     - 0
     - +8.2
     - 6 tracks on 6 edges at global route (rebuilt at 1e81d44, 80,472 cells)
     - 0 (router)
     - 80,472
     - 31,072 (die)
     - ``05_second_signoff.rst``
   * - signoff-2
     - 994d469
     - 4 (-j)
     - full sign-off of route-2: SIGNOFF PASS
     - +30.5
     - \-
     - +7.8
     - \-
     - 0
     - 80,472
     - 31,072 (die)
     - ``05_second_signoff.rst``
   * - ci-1
     - a6c9771
     - 4
     - make test in a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``05_second_signoff.rst``
   * - route-3
     - 4285897
     - 8
     - final, GDS, views
     - +49.4
     - 0
     - +8.3
     - 9 tracks on 9 edges at global route (from route-4, the same layout)
     - 0 (router)
     - 80,259
     - 31,072 (die)
     - ``05_second_signoff.rst``
   * - signoff-3
     - 4285897
     - 4 (-j)
     - full sign-off of route-3: SIGNOFF PASS
     - +46.3
     - \-
     - +7.9
     - \-
     - 0
     - 80,259
     - 31,072 (die)
     - ``06_signed_off.rst``
   * - route-4
     - 9ec6592 with ``THREADS`` = 8
     - 8
     - route-3 rebuilt: final, GDS, views, pictures
     - +49.4
     - 0
     - +8.3
     - 9 tracks on 9 edges at global route
     - 0 (router)
     - 80,259
     - 31,072 (die)
     - ``07_release_closure.rst``
   * - release-1
     - 600aa3a
     - 8 (flow and ``-j``)
     - ``make signoff`` in a clean clone, empty HOME: SIGNOFF PASS, own checks pass, 49 min 17 s
     - +46.3
     - \-
     - +7.9
     - 9 tracks on 9 edges at global route
     - 0
     - 80,259
     - 31,072 (die)
     - ``07_release_closure.rst``
   * - ci-2
     - c209bc5
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 10 min 56 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``07_release_closure.rst``
   * - release-2
     - 71bcc79
     - 8 (flow and ``-j``)
     - ``make signoff`` of release 1.0 in a clean clone, empty HOME: SIGNOFF PASS, own checks pass, all views, 54 min 47 s
     - +46.3
     - \-
     - +7.9
     - 9 tracks on 9 edges at global route
     - 0
     - 80,259
     - 31,072 (die)
     - ``08_release_1_0.rst``
   * - ci-3
     - fbc9a23
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 11 min 13 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``08_release_1_0.rst``
   * - eco-1
     - b13da45
     - 6 (``-j``)
     - first ECO of release 1.1 on the release 1.0 database, patched RTL synthesized with the release's settings; sign-off subset: equivalence left 6 locator registers undecided, the tready ports fed logic unbuffered, frozen placement passed
     - +15.4 (sign-off, an earlier build of the same stage)
     - \-
     - +7.9
     - \-
     - 0
     - 80,542
     - 31,072 (die)
     - ``09_release_1_1.rst``
   * - eco-2
     - 00423e1, default draw
     - 6 (``-j``)
     - ECO with the patched RTL built like the release synthesis, cones on the buffered port nets: one register undecided, repair shifted one start cell by a site
     - +13.8
     - \-
     - +7.9
     - \-
     - 0
     - 80,538
     - 31,072 (die)
     - ``09_release_1_1.rst``
   * - eco-3
     - 30549ee
     - 6 and 4 (``-j``)
     - ECO with draw 1 and every start cell locked: equivalence, frozen, slack and electrical pass; the whole sign-off then failed only the mutant runs, which could not build a bench reading inside the design, and the record, which had no row yet
     - +38.6
     - \-
     - +7.9
     - \-
     - 0
     - 80,559
     - 31,072 (die)
     - ``09_release_1_1.rst``
   * - tsim-1
     - f65cc6f
     - 6
     - testbench on the release 1.0 hand-off netlist with the layout's SDF at SS and FF (the first timing runs): ``reset_min`` failed at SS and FF on the first status read after a lane reset, ``reset_core`` and ``reset_min`` at SS on the reset-gated outputs' fall
     - \-
     - \-
     - \-
     - \-
     - \-
     - 80,259
     - \-
     - ``09_release_1_1.rst``
   * - release-3
     - f40fb16
     - 8 (flow and ``-j``)
     - ``make signoff`` in a clean clone with the lock beside it, empty HOME: release 1.0 SIGNOFF PASS with the lock, own checks and timing runs pass, DEF equal to ``release-2``; stopped in the release 1.1 half after the ECO's layout
     - +46.3
     - \-
     - +7.9
     - 9 tracks on 9 edges at global route
     - 0
     - 80,259
     - 31,072 (die)
     - ``09_release_1_1.rst``
   * - release-4
     - 23de6d1
     - 8 (flow and ``-j``)
     - ``make signoff-eco`` of release 1.1 in a clean clone with the lock beside it, empty HOME: SIGNOFF PASS with the lock and the frozen table, own checks and timing runs pass, the release 1.1 tests fail on release 1.0 as they must, 72 min 55 s
     - +38.6
     - \-
     - +7.9
     - 9 tracks on 9 edges at global route (release 1.0 stages)
     - 0
     - 80,559
     - 31,072 (die)
     - ``09_release_1_1.rst``
   * - ci-4
     - 23de6d1
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 17 min 16 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``09_release_1_1.rst``
   * - ci-5
     - 62aa247
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME, at the release 1.1 records: pass, 15 min 57 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``09_release_1_1.rst``
   * - ci-6
     - e5a07f2
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME, with the release 1.1 sources taken in and the delay buffers and stream reset in the RTL, before the 2.0 flow: pass, 18 min 18 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - route-5
     - working tree after 0cecd19
     - 8
     - final; local gates ``ICGx2``, 8 to 32 bits, a tree behind each gate; power-1 on it
     - +41.6
     - 0
     - +8.0
     - 13 with the first scan order (stopped), 2 with chains by clock net
     - 0
     - 69,800
     - \-
     - ``11_release_2_0.rst``
   * - power-1
     - working tree after 0cecd19
     - 4
     - ``signoff run --only power`` on route-5: ``power_mw`` 75.58
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - route-6
     - working tree after 0cecd19
     - 6
     - final; ``ICGx5``, no tree behind the gates, clocks propagated for the tree builder
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - route-7
     - working tree after 0cecd19
     - 5
     - final; ``ICGx5`` on 8 to 16 bits
     - +48.5
     - 0
     - +7.8
     - \-
     - 0
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - route-8
     - working tree of 2083b64
     - 8
     - final; as route-7 with the AXI registers left ungated and spare cells
     - +88.0
     - 0
     - +4.4
     - 7
     - 0
     - 68,331
     - \-
     - ``11_release_2_0.rst``
   * - signoff-4
     - working tree of 0965b3f
     - 8
     - ``make signoff`` on route-8 in the working build folder, lock beside: SIGNOFF FAIL, 28 passed, clocks failed (clock slew at TT 73.6 ps against 60, 78 pins); ``power_mw`` 72.69; the reset fall 0.694 ns over 0.4438
     - +85.1
     - 0
     - +2.2
     - 7
     - 0
     - 68,331
     - \-
     - ``11_release_2_0.rst``
   * - route-9
     - working tree after 2083b64
     - 8
     - global route; the stream reset path planned, trees behind local gates over 40 um: overflow 11 over the limit of 9
     - \-
     - \-
     - \-
     - 11
     - \-
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - route-10
     - working tree after 2083b64
     - 8
     - final; the gates after the stream synchronizer sized up, trees over 25 um; reset fall 0.433 ns, one gate at 63.3 ps clock slew at TT
     - +62.1
     - 0
     - +7.7
     - 14
     - 0
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - route-11
     - working tree of 8542ac4
     - 8
     - final; the span of a local net counts its gate; reset fall 0.435 ns, no clock pin over 55 ps at TT
     - +62.8
     - 0
     - +7.6
     - 7
     - 0
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - release-5
     - 56e8b2c
     - 8
     - ``make signoff`` in a clean clone, lock beside, empty HOME: SIGNOFF PASS (29), every own check and timing run passed, 44 min 27 s; ``power_mw`` 73.26
     - +60.9
     - 0
     - +7.2
     - 7
     - 0
     - 68,746
     - 31,072 (die)
     - ``11_release_2_0.rst``
   * - ci-7
     - 147955d
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME, at the release 2.0 records: pass, 11 min 32 s (equivalence with the local gates' hints, early sign-off, floorplan check with its open item)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``11_release_2_0.rst``
   * - rebuild-1
     - 862e738 (23de6d1 in its worktree)
     - 8
     - ``make signoff-release-1.1``: release 1.1 rebuilt from its commit in ``build/releases/1.1``, SIGNOFF PASS (28, lock not applicable), every own check passed, about 51 min; figures those of release-4
     - +38.6
     - 0
     - +7.9
     - \-
     - 0
     - 80,559
     - 31,072 (die)
     - ``11_release_2_0.rst``
   * - rebuild-2
     - be055bc (71bcc79 in its worktree)
     - 8
     - ``make signoff-release-1.0``: release 1.0 rebuilt from its commit in ``build/releases/1.0`` (layout stages kept from ``make frozen-start``), SIGNOFF PASS (27, lock not applicable), own checks passed, about 25 min; ``power_mw`` 89.83
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 31,072 (die)
     - ``11_release_2_0.rst``
   * - release-6
     - 28e7db9
     - 8
     - ``make signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS
       (29 passed), every own check and both timing simulations passed, 6,840 s; the final ODB, DEF, SPEF
       and GDS hashed alike before the command and after the own checks, and no layout stage ran after the
       command
     - +60.9
     - 0
     - +7.2
     - 7
     - 0
     - 68,746
     - 31,072 (die)
     - ``13_release_2_1.rst``
   * - eco-1
     - 0e4afa0 in a working clone; own checks at 4b3062e
     - 8
     - Release 2.1 on the layout of ``release-6``: three layout trials of the metal-only ECO (the third
       kept), then ``make signoff-eco``: SIGNOFF FAIL on the goal of 38 rerouted nets against 41, 27
       checks passed; own ECO checks passed
     - +60.9
     - 0
     - +7.2
     - \-
     - 0
     - 68,746 (16 spares taken)
     - 31,072 (die)
     - ``13_release_2_1.rst``
   * - ci-8
     - 2a1d916
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 19 min 24 s, on a machine shared with
       two sign-off runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``13_release_2_1.rst``
   * - release-7
     - 55eccff, moved to 4b3062e during the run
     - 8
     - ``make signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for
       release 2.0 (29) and release 2.1 (29, frozen with 0 cells changed and 41 nets rerouted); every own
       check, both timing simulations and the tests on the 2.0 RTL passed, exit 0, 311 min
     - +60.9
     - 0
     - +7.2
     - \-
     - 0
     - 68,746 (16 spares taken)
     - 31,072 (die)
     - ``13_release_2_1.rst``
   * - route-12
     - working tree of 442d5de
     - 8
     - global route, stopped there with the limit raised for the trial; 3.0 outline, counters at 45%, hold padded below the margin only
     - +41.4
     - 0
     - +5.0
     - 5
     - \-
     - 65,752
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-13
     - d914774
     - 8
     - final; scan enable and core reset by region; sign-off slack, clocks and electrical pass, hold +0.9 ps; five local gates over 290 ps
     - +63.2
     - 0
     - +0.9
     - 9
     - 0
     - 65,836
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-14
     - 2b832f5, with the shift-mode library copies from the tree repair on
     - 8
     - final; reset tree at its first level, pad trim; 2,764 hold buffers, two local gates at 302.3 ps
     - +64.5 (flow)
     - 0
     - +5.1 (flow)
     - 8
     - 0
     - 65,705
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-15
     - 53c3047 and the working tree
     - 8
     - final; second scan stitch, 1,264 hold buffers; late gates moved before the pads, one left at 290.6 ps
     - +30.1 (flow)
     - 0
     - +3.7 (flow)
     - 7
     - 0
     - 64,170
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-16
     - b9ed61b
     - 8
     - ECO and final stages again on route-15: gates moved after the pads, ECO hold margin 10 ps; sign-off slack, clocks and electrical pass
     - +29.5
     - 0
     - +2.3
     - 7
     - 0
     - 64,459
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - ci-9
     - e21808b
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 54 min on a machine shared with two sign-off runs; mutants 90% and 100%, the lane 2 survivor caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``14_release_3_0.rst``
   * - rebuild-3
     - 9bbaa7e (release 2.1 at 6f8557f)
     - 8
     - ``make signoff-release-2.1``: SIGNOFF PASS for release 2.0 (28) and release 2.1 (28) at 6f8557f, lock not compared in the worktree; final DEFs equal to release-7's; every own check of both releases passed, exit 0, 323 min
     - +60.9
     - 0
     - +7.2
     - \-
     - 0
     - 68,746 (16 spares taken)
     - 31,072 (die)
     - ``14_release_3_0.rst``
   * - release-8
     - 43af169
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.0 (29, frozen ports and pin order, die area and power goals); every own check passed but the stream valid fall (447.2 ps against 443.9 ps) and the counters unit bench (timed out), exit 2, 165 min; 1,553 hold buffers
     - +29.5
     - 0
     - +2.3
     - 7
     - 0
     - 64,459
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-17
     - working tree of 55ae267, not committed
     - 8
     - final; a planned buffer at the ``rst_core_n`` port; stream valid fall 445.5 ps (bound 443.9), 1,568 hold buffers
     - +57.1 (flow)
     - 0
     - +8.2 (flow)
     - 6
     - 0
     - \-
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-18
     - working tree of 55ae267, not committed
     - 8
     - global route, stopped: as route-17 with the mask gates beside their port buffers; overflow 10 over the limit of 9
     - +48.0 (flow, before repair)
     - \-
     - \-
     - 10
     - \-
     - \-
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - route-19
     - working tree of 38d8d40, committed as dc4c9a6
     - 8
     - final; the stream reset path in three ``BUFx16f`` legs of up to 90 um from a buffer at the ``rst_core_n`` port; stream valid fall 351.1 ps (bound 443.9), 1,573 hold buffers
     - +67.0 (flow)
     - 0
     - +8.9 (flow)
     - 8
     - 0
     - 64,440
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - release-9
     - dc4c9a6
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.0 (29, frozen ports and pin order, die area and power goals); stream valid fall 351.1 ps; own checks failed: the counters unit bench (timed out) and the port run ``drop_cycle`` in the timing simulations at SS and FF; exit 2, 156 min; 1,573 hold buffers
     - +64.1
     - 0
     - +4.6
     - 8
     - 0
     - 64,440
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - release-10
     - 82311fa
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.0 (29); final DEF equal to release-9's; every own check passed but the port run ``drop_cycle`` in the timing simulations at SS and FF; exit 2, 160 min
     - +64.1
     - 0
     - +4.6
     - 8
     - 0
     - 64,440
     - 28,683 (die)
     - ``14_release_3_0.rst``
   * - premend
     - 7ab3ae5
     - 8
     - final and hand-off views of release 3.0 again, for the timing simulations before the mends (control reset sweep, drop runs)
     - +67.0 (flow)
     - 0
     - +8.9 (flow)
     - 8
     - 0
     - 64,440
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - route-20
     - e2220f4
     - 8
     - final; the mended RTL; the control reset copy placed south, ungated tree 104 ps; 226 late local gates moved up, 1,554 ECO hold buffers
     - \-63.8 (flow)
     - \-182.9
     - +5.8 (flow)
     - 1
     - 0
     - 65,793
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - route-21
     - e2220f4 with ccd0084's root anchor
     - 8
     - final; ungated tree 35 ps, every branch some 12 ps later than release 3.0; 313 late local gates moved, 7,011 ECO hold buffers; stopped by the flow (exit 2)
     - \-161.0 (flow)
     - \-12,981.7
     - \-7.7 (flow)
     - 7
     - 0
     - 71,424
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - route-21a
     - as route-21, ECO stage only
     - 8
     - probe with no local gate moved (CLOCK_GATE_LATEST 400 on the command line): insertion 337.8 ps, skew 28.0 ps, local gates up to 297.8 ps
     - +43.7 (flow)
     - 0
     - +1.4 (flow)
     - 7
     - 0
     - 64,746
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - route-22
     - e2220f4 with ccd0084's flow
     - 8
     - final; only outlying late local gates move (1); sign-off slack check: hold -1.8 ps at FF from scan_in[51], electrical passed
     - +44.0 (flow)
     - 0
     - +1.2 (flow)
     - 7
     - 0
     - \-
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - route-23
     - 8acb49b
     - 8
     - global route; one-cycle counters clear; overflow 23 tracks, 6 of 21 edges west of the output register strip (limit 9)
     - +36.3
     - 0
     - +5.2
     - 23
     - \-
     - \-
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - route-24
     - b39f39b
     - 8
     - final; output register strip at 45% fill; 5 outlying gates moved
     - +44.7 (flow)
     - 0
     - +7.7 (flow)
     - 8
     - 0
     - 64,705
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - release-11
     - b39f39b
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.1 (29, frozen ports and pin order, die area and power goals); final DEF equal to route-24's; own checks failed: ``reset_min`` in the SS timing simulation and the hold buffer count's reconciliation at global route; exit 2, 151 min; 1,430 hold buffers
     - +42.4
     - 0
     - +5.7
     - 8
     - 0
     - 64,705
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - port-24
     - dcce096 and fe33aa3 (bench), route-24's netlist
     - 3
     - port runs in the timing simulations at SS and FF outside ``make signoff``: all pass, ``ctl_reset_sweep`` at SS only with the 60 frames of fe33aa3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``15_release_3_1.rst``
   * - probe-11
     - d2427e6, release-11's netlist and SDF
     - 1
     - ``reset_min`` at SS and on the RTL with a probe module as a second top: the lane map moves alike, down's codeword had one chunk at its stop at SS (two on the RTL), so it left only its result; the locked bench's abandon check waits for a closing beat too
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``15_release_3_1.rst``
   * - replay-11
     - d2427e6, release-11's 4_3 database
     - 4
     - global route stage replayed with counts of the ``hold*`` instances: the design rule repair adds two hold cells that its log does not count
     - \-
     - \-
     - \-
     - 8
     - \-
     - \-
     - \-
     - ``15_release_3_1.rst``
   * - route-25
     - b94a1a2
     - 8
     - final, from the stages that changed; DEF byte-equal to release-11's; ``make hold-buffers`` passes (1,058, 13, 359 by stage, equal to the logs)
     - +42.4 (sign-off of the same DEF)
     - 0
     - +5.7
     - 8
     - 0 (sign-off of the same DEF)
     - 64,705
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - release-12
     - a1ec2f0
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.1 (29; mutants 90%, 27 of 30); final DEF equal to release-11's; every own check passed but ``reset_min`` in the SS timing simulation (the 16 port runs at SS and FF passed); exit 2, 149 min
     - +42.4
     - 0
     - +5.7
     - 8
     - 0
     - 64,705
     - 28,683 (die)
     - ``15_release_3_1.rst``
   * - ci-10
     - d738929
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 50 min; the 66-cycle-hold mutant fails ``damaged_transition`` (5 errors)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``15_release_3_1.rst``
   * - route-26
     - 97f141a
     - 8
     - global route of the mended RTL; stopped at the overflow limit
     - +44.3
     - 0
     - +5.4
     - 51
     - \-
     - 65,851
     - \-
     - ``16_release_3_2.rst``
   * - ports-40
     - 97f141a
     - 4
     - global route, output strip at 40% fill
     - +25.1
     - \-
     - \-
     - 18
     - \-
     - \-
     - \-
     - ``16_release_3_2.rst``
   * - ports-35
     - 97f141a
     - 4
     - global route, output strip at 35% fill
     - +27.7
     - \-
     - \-
     - 22
     - \-
     - \-
     - \-
     - ``16_release_3_2.rst``
   * - channel-20
     - 97f141a, ``STREAM_CHANNEL`` = 20
     - 4
     - global route, counters region 20 um short of the strip
     - +38.9
     - 0
     - +5.1
     - 1
     - \-
     - \-
     - \-
     - ``16_release_3_2.rst``
   * - route-27
     - 97f141a, 1d9412d's floorplan
     - 8
     - GDS, counters region 10 um short of the strip (channel-10 at 4 threads to global route: overflow 0, then 8 threads from the tree)
     - +57.4
     - 0
     - +7.6
     - 0
     - 0
     - 66,199
     - \-
     - ``16_release_3_2.rst``
   * - release-13
     - 1d9412d
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.2 (29; mutants 90%, 27 of 30); final DEF equal to route-27's; every own check passed (timing simulations: 8 main and 12 port runs at SS and FF); exit 0, 106 min
     - +53.3
     - 0
     - +5.7
     - 0
     - 0
     - 66,199
     - 28,683 (die)
     - ``16_release_3_2.rst``
   * - ci-11
     - 2dd4cea
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 34 min; the lane map mutant fails ``damaged_transition`` and ``damaged_gain``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``16_release_3_2.rst``
   * - release-14
     - 5a0f059
     - 8
     - ``make -j2 signoff`` in a clean clone with the lock beside it, empty build folder and HOME: SIGNOFF PASS for release 3.3 (29; mutants 90%, 27 of 30); every own check passed (timing simulations: 8 main and 14 port runs at SS and FF); exit 0, 99 min
     - +35.4
     - 0
     - +4.4
     - 4
     - 0
     - 64,644
     - 28,683 (die)
     - ``17_release_3_3.rst``
   * - ci-12
     - 5a0f059
     - 8
     - ``.ci/run`` (``make test``) in a clean clone, empty HOME: pass, 32 min; the lane map and front end mutants of release 3.3 fail ``turn_repeats``, ``stale_window`` and ``offset0_pause``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``17_release_3_3.rst``
