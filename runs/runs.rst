Runs
====

One row for each run that decided something. Hold, overflow and DRC are blank until the flow
reaches the clock tree and routing. The record of each run is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 9 7 9 7 11 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - engine
     - synthesis
     -
     -
     -
     -
     -
     - 6,055.6
     - ``trial_synthesis.rst``
   * - first synthesis
     - cluster
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``trial_synthesis.rst``
   * - lane width trial
     - engine
     - synthesis
     -
     -
     -
     -
     -
     - 6,031 to 6,180
     - ``trial_synthesis.rst``
   * - engine, first
     - engine
     - placement
     - -130.1
     - -3,938
     -
     -
     -
     - 6,823
     - ``placement.rst``
   * - engine, sized from the skid
     - engine
     - placement
     - +39.7
     - 0
     -
     -
     -
     -
     - ``placement.rst``
   * - engine, width 12
     - engine
     - placement
     - +34.3
     - 0
     -
     -
     -
     -
     - ``placement.rst``
   * - cluster, first
     - cluster
     - placement
     - -30.0
     - -151
     -
     -
     -
     -
     - ``placement.rst``
   * - cluster, fixed
     - cluster
     - placement
     - +35.7
     - 0
     -
     -
     -
     - 58,708
     - ``placement.rst``
   * - cluster, first route
     - cluster
     - global route
     -
     -
     -
     - 0
     -
     -
     - ``cluster_route.rst``
   * - cluster, first routed views
     - cluster
     - detailed route
     - -51.4
     - -177
     - +10.7
     - 0
     - 0
     -
     - ``cluster_route.rst``
   * - cluster, routed
     - cluster
     - finish, GDS
     - +77.6
     - 0
     - +6.2
     - 0
     - 0
     - 60,580
     - ``cluster_route.rst``, ``cluster_grid.rst``
   * - engine, clock tree
     - engine
     - clock tree
     - +0.7
     - 0
     - -45.9
     -
     -
     - 7,211
     - ``engine_clock_tree.rst``
   * - engine, SRAMs on the M4 grid
     - engine
     - detailed route
     -
     -
     -
     - 0
     - 916
     -
     - ``engine_routing.rst``
   * - engine, SRAM pins between M5 tracks
     - engine
     - detailed route
     -
     -
     -
     - 0
     - 12
     -
     - ``engine_routing.rst``
   * - engine, routed
     - engine
     - finish, GDS
     - +9.5
     - 0
     - -42.1
     - 0
     - 0
     - 7,280
     - ``engine_routing.rst``
   * - engine, first sign-off
     - engine
     - sign-off
     - +11.6
     -
     - -31.6
     -
     - 0
     -
     - ``engine_signoff.rst``
   * - engine, second sign-off
     - engine
     - sign-off
     - +1.2
     -
     - -22.0
     -
     - 0
     - 7,271
     - ``engine_signoff.rst``
   * - engine, third sign-off
     - engine
     - sign-off
     - +10.5
     -
     - -21.8
     -
     - 0
     - 7,280
     - ``engine_signoff.rst``
   * - first flat timing, runs B to E
     - both
     - flat timing
     - -562.1
     -
     - +5.3
     -
     -
     -
     - ``flat_timing.rst``
   * - engine, fourth and fifth sign-off
     - engine
     - sign-off
     - +27.5
     -
     - +8.1
     -
     - 0
     - 7,150
     - ``engine_signoff.rst``
   * - flat timing, run F
     - both
     - flat timing
     - +18.6
     - 0
     - +7.0
     -
     -
     -
     - ``flat_timing.rst``
   * - engine, seventh sign-off (budget revision 2)
     - engine
     - sign-off
     - +30.2
     - 0
     - +9.1
     -
     - 0
     - 7,133
     - ``engine_signoff.rst``
   * - cluster without the global route's repair, flat timing run I
     - both
     - flat timing
     - +32.9
     - 0
     - +22.9
     -
     -
     -
     - ``cluster_route.rst``, ``flat_timing.rst``
   * - cluster ``--only power,ir``, engines at 66.65 mW
     - cluster
     - sign-off
     -
     -
     -
     -
     -
     -
     - ``cluster_ir.rst``
   * - engine, eighth sign-off, in ``make signoff`` (dcdcc65)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``engine_signoff.rst``
   * - flat timing and clock targets, run J (dcdcc65)
     - both
     - flat timing
     - +49.2
     - 0
     - +3.3
     -
     -
     -
     - ``flat_timing.rst``
   * - cluster, fourth sign-off, in ``make signoff`` (dcdcc65)
     - cluster
     - sign-off
     - +57.6
     - 0
     - +4.0
     - 0
     - 1,198 (tool)
     - 60,503
     - ``cluster_signoff.rst``
   * - engine, ninth sign-off, release bars, in ``make signoff`` (57b0920)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``engine_signoff.rst``
   * - cluster, fifth sign-off, release bars, in ``make signoff`` (57b0920)
     - cluster
     - sign-off
     - +57.6
     - 0
     - +4.0
     - 0
     - 1,198 (tool)
     - 60,503
     - ``cluster_signoff.rst``
   * - engine, tenth sign-off, release bars, in ``make signoff`` (8302839, release 1.0)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``engine_signoff.rst``, ``release_1_0.rst``
   * - cluster, sixth sign-off, release bars, in ``make signoff`` (8302839, release 1.0)
     - cluster
     - sign-off
     - +57.6
     - 0
     - +4.0
     - 0
     - 1,198 (tool)
     - 60,503
     - ``cluster_signoff.rst``, ``release_1_0.rst``
   * - engine, eleventh sign-off, ECO 1, in ``make signoff`` (f7b9814)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``engine_signoff.rst``, ``eco1.rst``
   * - cluster, seventh sign-off, ECO 1, in ``make signoff`` (f7b9814); failed ``goals``, the frozen check not run
     - cluster
     - sign-off
     - +57.6
     - 0
     - +4.0
     - 0
     - 0
     - 60,503
     - ``cluster_signoff.rst``, ``eco1.rst``
   * - cluster DRC, second draw (``--seed 2``), ECO 1 (f7b9814)
     - cluster
     - DRC
     -
     -
     -
     -
     - 0
     -
     - ``eco1.rst``
   * - engine, twelfth sign-off, ECO 1, in ``make signoff`` (ef31e18, release 1.1)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``engine_signoff.rst``, ``eco1.rst``
   * - cluster, eighth sign-off, ECO 1, in ``make signoff`` (ef31e18, release 1.1)
     - cluster
     - sign-off
     - +57.6
     - 0
     - +4.0
     - 0
     - 0
     - 60,503
     - ``cluster_signoff.rst``, ``eco1.rst``
   * - hand-off and read-back of release 1.1 (a67453f)
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - cluster laid out again, pin buffers, no crosstalk buffering (14b1121, release 1.2)
     - cluster
     - global route
     - +25.8
     - 0
     - +8.4
     - 234
     -
     - 59,470
     - ``spine_recovery.rst``
   * - engine, thirteenth sign-off, ECO 1, in ``make signoff`` (14b1121, release 1.2)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``engine_signoff.rst``
   * - cluster, ninth sign-off, in ``make signoff`` (14b1121, release 1.2)
     - cluster
     - sign-off
     - +32.0
     - 0
     - +5.1
     - 0
     - 0
     - 59,368
     - ``cluster_signoff.rst``, ``spine_recovery.rst``
   * - hand-off and read-back of release 1.2 (4b4f3a9)
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - cluster IR stand-in on the final layouts
     - cluster
     - IR
     -
     -
     -
     -
     -
     -
     - ``cluster_ir.rst``
   * - 1.125 GHz grade, engine's first sign-off (first layout, working build of f541cb8)
     - engine
     - sign-off
     - +22.6
     - 0
     - +2.1
     -
     - 0
     - 7,233
     - ``grade_1125.rst``
   * - 1.125 GHz grade, flat timing of the first layouts (f541cb8)
     - both
     - flat timing
     - +21.7
     - 0
     - -2.0
     -
     -
     -
     - ``grade_1125.rst``
   * - 1.125 GHz grade, engine sign-off (working build of fe38acd)
     - engine
     - sign-off
     - +39.0
     - 0
     - +5.4
     -
     - 0
     - 7,204
     - ``grade_1125.rst``
   * - 1.125 GHz grade, cluster sign-off (working build of fe38acd)
     - cluster
     - sign-off
     - +33.4
     - 0
     - +7.5
     - 252
     - 0
     - 59,562
     - ``grade_1125.rst``
   * - 1.125 GHz grade, flat timing and own checks (fe38acd)
     - both
     - flat timing
     - +29.9
     - 0
     - +6.9
     -
     -
     -
     - ``grade_1125.rst``
   * - engine, 1.0625 GHz, ECO 1, in the release run of 13bbbd7 (release 1.3)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``grade_1125.rst``
   * - cluster, 1.0625 GHz, in the release run of 13bbbd7 (release 1.3)
     - cluster
     - sign-off
     - +32.0
     - 0
     - +5.1
     - 0
     - 0
     - 59,368
     - ``grade_1125.rst``
   * - 1.125 GHz grade, engine sign-off, in the release run of 13bbbd7 (release 1.3)
     - engine
     - sign-off
     - +39.0
     - 0
     - +5.4
     -
     - 0
     - 7,204
     - ``grade_1125.rst``
   * - 1.125 GHz grade, cluster sign-off, in the release run of 13bbbd7 (release 1.3)
     - cluster
     - sign-off
     - +33.4
     - 0
     - +7.5
     - 252
     - 0
     - 59,562
     - ``grade_1125.rst``
   * - flat timing and own checks of both grades, in the release run of 13bbbd7 (release 1.3;
       1.125 GHz figures)
     - both
     - flat timing
     - +29.9
     - 0
     - +6.9
     -
     -
     -
     - ``grade_1125.rst``
   * - hand-offs and read-backs of both grades from the release run (13bbbd7, release 1.3)
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - one-word STATUS crossing, 1.0625 GHz cluster laid out again (66fe390), its sign-off in
       ``make signoff`` on 6437811: failed ``slack`` on ``rst_n``'s removal in ``shift``
     - cluster
     - sign-off
     - +33.5
     - 0
     - -6.6
     - 99
     - 0
     - 59,449
     - ``status_crossing.rst``
   * - 1.125 GHz cluster laid out again: stopped twice at global route, engine pins outside the
       latency window (66fe390, 7edd0ec), then routed (6437811)
     - cluster
     - global route
     - +28.3
     - 0
     - +9.5
     - 178
     -
     - 59,566
     - ``status_crossing.rst``
   * - ECO'd engine, 1.0625 GHz, sign-off in ``make signoff`` on 87a4ad0 (release 1.4)
     - engine
     - sign-off
     - +47.0
     - 0
     - +7.5
     -
     - 0
     - 7,164
     - ``status_crossing.rst``
   * - 1.0625 GHz cluster with ``rst_n``'s delay cell, sign-off in ``make signoff`` on 87a4ad0
       (release 1.4)
     - cluster
     - sign-off
     - +42.9
     - 0
     - +8.0
     - 1,138
     - 0
     - 59,470
     - ``status_crossing.rst``
   * - flat timing and own checks of the 1.0625 GHz grade, in the same run
     - both
     - flat timing
     - +49.2
     - 0
     - +4.9
     -
     -
     -
     - ``status_crossing.rst``
   * - 1.125 GHz grade, engine sign-off in ``make signoff`` on 87a4ad0 (release 1.4)
     - engine
     - sign-off
     - +39.0
     - 0
     - +5.4
     -
     - 0
     - 7,204
     - ``status_crossing.rst``
   * - 1.125 GHz grade, cluster sign-off in the same run
     - cluster
     - sign-off
     - +33.6
     - 0
     - +7.9
     - 178
     - 0
     - 59,566
     - ``status_crossing.rst``
   * - flat timing and own checks of the 1.125 GHz grade, in the same run
     - both
     - flat timing
     - +29.9
     - 0
     - +5.4
     -
     -
     -
     - ``status_crossing.rst``
   * - hand-offs and read-backs of both grades on the working build of 87a4ad0 (release 1.4)
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - 1.0625 GHz grade under the release bars, ``make signoff`` on 8a7d220 (layout of release
       1.4, byte for byte): cluster ``SIGNOFF FAIL`` on ``ir`` alone, exit status 1
     - both
     - sign-off
     - +42.9
     - 0
     - +8.0
     -
     - 0
     -
     - ``status_crossing.rst``
   * - 1.125 GHz grade, cluster with the VSS M5 straps, sign-off in ``make signoff`` on d252705
       (release 1.5)
     - cluster
     - sign-off
     - +38.8
     - 0
     - +8.1
     - 183
     - 0
     - 59,536
     - ``status_crossing.rst``
   * - flat timing and own checks of the 1.125 GHz grade, in the same run
     - both
     - flat timing
     - +29.9
     - 0
     - +6.5
     -
     -
     -
     - ``status_crossing.rst``
   * - hand-off and read-back of the 1.125 GHz grade on d252705 (release 1.5)
     - both
     - hand-off
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
