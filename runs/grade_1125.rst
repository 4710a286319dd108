Speed grade 1.125 GHz
=====================

The 1.125 GHz grade is the same design as the 1.0625 GHz grade: the frozen RTL, the same engine
and cluster outlines, floorplan, pins and bumps, and the same targets of the specification but
the core clock and the ingress and egress budgets. Its limits are
``signoff/ser_engine_g1125.limits.toml`` and ``signoff/ser_cluster_g1125.limits.toml``: ``clk``
at 888 ps in ``func``, ingress and egress at 355 ps in and 444 ps out. Both levels are laid out
anew at 888 ps. The 1.0625 GHz grade stays release 1.2's.

This record covers the working build of the grade, from its first layout to the layouts of
commit fe38acd, which its sign-off runs judged, and release 1.3's run. Release 1.4 lays the
grade's cluster out again around the same engine (record *STATUS and CTRL crossings*), and
release 1.5 adds the spine's VSS straps on M5 between the pairs (record *Cluster IR drop at the
engine landings*).

.. image:: ser_cluster_route_g1125.png
   :width: 480
   :alt: Routed cluster of the 1.125 GHz grade

.. image:: ser_engine_route_g1125.png
   :width: 240
   :alt: Routed engine of the 1.125 GHz grade

The pictures are the grade's routed cluster and engine from the working build of fe38acd. The
spine and the engines' places are those of the 1.0625 GHz grade; the spine's M7 supply straps
stand every 5 um for each net (section Fixes), so they show as a denser set of vertical stripes
than in release 1.2's picture. ``ser_cluster_route_paths_g1125.txt`` and
``ser_engine_route_paths_g1125.txt`` give the worst paths of the grade's sign-off runs.

How the grade is built
----------------------

One flow serves both grades. ``make GRADE=g1125 TARGET`` builds the grade in ``build/g1125/``
with the settings ``flow/ser_engine/settings_g1125.tcl`` and ``flow/ser_cluster/settings_g1125.tcl``,
which read the 1.0625 GHz grade's settings and change what the sections below give. The stage
scripts are the same files for both grades.

The constraints stay one file per mode. ``constraints/ser_engine.func.sdc`` and
``constraints/ser_cluster.func.sdc`` take the core clock's period, the cluster's port delays and
the engine's budget revision from variables that the functional mode of each sign-off
configuration gives (``vars`` of ``[[mode]]``). The Makefile reads them from the grade's two
configurations (``scripts/grade_vars.py``, which fails on two configurations of different
grades) and exports them to every command, so the flow, the checks and the hand-off read the
same values that the sign-off reads. A constraint file read without them stops with an error.
The engine's shift constraints take the budget revision's shift file the same way, from the
shift mode's variables.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Variable
     - 1.0625 GHz
     - 1.125 GHz
   * - ``SER_CLK_PERIOD_PS``
     - 941
     - 888
   * - ``SER_PORT_INPUT_PS``, ``SER_PORT_OUTPUT_PS`` (cluster)
     - 376, 470
     - 355, 444
   * - ``SER_ENGINE_BUDGET`` (engine)
     - ``budget2``
     - ``g1125.budget2`` (``g1125.budget1`` on the first layout)

The grade's engine draws ECO 1's SRAM supply vias (one cut, a 72 nm M4 pad) in its grid stage
(``flow/ser_engine/sram_vias.tcl``, which ECO 1 now calls too), so the grade has no ECO: the
grid stage replaced 1,980 vias (VDD 1,056, VSS 924), the same count as ECO 1 on the 1.0625 GHz
engine. ECO 1's engine stays byte-identical to release 1.1's (section The 1.0625 GHz grade).

The trial at 888 ps
-------------------

The first layout of the grade is commit f541cb8's (budget revision 1 of the grade, no other
change of the settings). Its engine was signed off once, alone, and both levels were timed flat.

Synthesis. The engine's netlist at 888 ps has 25,527 cells and 6,183.6 um2 (at 941 ps: 25,611 and
6,178.5 um2); its estimate before any repair misses by 67.2 ps (39.7 ps at 941 ps). The script
is the same; only the period changed. With budget revision 2 (layouts B to E) the engine
synthesizes to 25,651 cells and 6,183.3 um2, and the cluster's top to 31,748 cells at 888 ps
(31,715 at 941 ps), 2,252 under the locked 34,000.

Placement. The engine met 888 ps at placement with +42.2 ps (registers to registers; the
1.0625 GHz engine placed at +40.9 ps at 941 ps), at the same 54% density in the same outline
(6,960 um2 of cells, against 6,948 at 941 ps). Its worst paths at placement:

.. code-block:: text

   42.2  u_drain.row_q[8]            -> u_drain.record_count_q[3]
   43.8  u_ingress.skid_read         -> u_ingress.ir_bytes[10]
   46.5  u_ingress.ir_bytes[1]       -> u_ingress.ready_q
   49.3  u_fixup.queue_row_q[0][0]   -> u_fixup.written_q[0]
   52.4  out_ready                   -> u_drain.out_data_q[133]

The cluster placed at +69.7 ps around that engine (+76.7 ps in release 1.2 at 941 ps). No path
asked for a change of the RTL, and none was made.

Stages. The engine's flow read -1.2 ps at SS after the clock tree (worst from ``rst_n`` to
``out_valid``), +0.1 ps at global route and +3.8 ps at finish; hold at FF +9.5 ps. The cluster
read +39.4 ps at global route and +39.9 ps at finish, hold at FF +8.5 ps.

Correlation
-----------

The engine's sign-off on the first layout (``signoff run signoff/ser_engine_g1125.toml``, working
build of f541cb8) against the flow's finish stage on the same layout, and flat timing of both
levels against the cluster's flow:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure, first layout
     - Flow (finish)
     - Sign-off or flat timing
     - Difference
   * - Engine setup at SS
     - +3.8 ps
     - +22.6 ps (sign-off; ``out_ready`` to ``u_drain.out_data_q[114]``)
     - sign-off 18.8 ps better
   * - Engine hold at FF
     - +9.5 ps
     - +2.1 ps (sign-off; ``u_drain.out_data_q[72]`` to ``out_data[72]``)
     - sign-off 7.4 ps worse
   * - Cluster setup at SS
     - +39.9 ps
     - +21.7 ps (flat; inside the engines, ``u_ingress.skid_read`` to ``ir_long[3]``)
     - not the same path
   * - Cluster hold at FF
     - +8.5 ps
     - +2.4 ps (flat; ``ing_data[1065]`` into a skid entry)
     - flat 6.6 ps worse on the same path (+9.0 ps in the flow)
   * - Cluster hold at FF in shift
     - not timed
     - -2.0 ps (flat; ``rst_n`` removal at ``u_core_reset_sync.capture``)
     - a miss

At 1.0625 GHz the engine's flow read +15.9 ps where its sign-off found +47.0 ps, and the
cluster's flow +26.7 ps where its sign-off found +32.0 ps. On the grade's layouts of E the
engine's flow read +29.9 ps and hold +9.7 ps at FF where its sign-off found +39.0 and +5.4 ps
(the flow times the SS window at both corners, so the FF window's early edge at 120 ps is the
sign-off's alone), and the cluster's flow +22.7 ps and +8.3 ps where its sign-off found +33.4
and +7.5 ps. Setup ideas were judged against that: the flow reads the engine's setup 9 to 19
ps low, and the cluster's 5 to 11 ps low.

The hold gap has one cause at both levels. The constraints count the port budgets from the
register nearest the mean clock arrival (``at_mean_arrival``). The flow times SS and FF in one
session, where that register is the one nearest the mean at both corners; the sign-off and flat
timing time one corner, where it is the one nearest that corner's mean. At FF the flow's
reference lay 6.6 ps (cluster) and 7.4 ps (engine) later, so the flow saw every port's hold at FF
that much better than it is. Internal paths do not depend on the reference and agree.

Rebudget
--------

Revision 1 of the grade's engine budget (``constraints/ser_engine.g1125.budget1.sdc``) is the
1.0625 GHz grade's revision 2 with every latest delay scaled by 888/941 and rounded up (470 to
444 ps, ``rst_n``'s 250 to 236 ps), and the earliest arrivals (75 ps), the egress hold (-20 ps)
and the latency window as they were, since these follow the tree and the cells' hold, not the
period. The first flat timing with extracted parasitics of both levels (first layout) saw, over
the four instances, in ps from the mean clock arrival (``budget.tsv`` of ``make flat-timing``; for
a latest delay a figure under the budget leaves the engine more room than the budget grants, for
an earliest one a figure above it does):

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 18 18 24

   * - Port group
     - Check
     - Rev. 1
     - Seen, SS
     - Seen, FF
     - Revision 2
   * - ``in_*``
     - setup
     - 444
     - 132.8 to 267.5
     - 42.2 to 109.8
     - 444, kept
   * - ``in_*``
     - hold
     - 75
     - 180.8 to 290.6
     - 96.2 to 151.4
     - 75, kept
   * - ``in_ready``
     - setup
     - 444
     - 296.7 to 335.0
     - 10.1 to 41.3
     - 444, kept
   * - ``out_*``
     - setup
     - 444
     - 183.7 to 233.6
     - -46.5 to -25.9
     - 444, kept
   * - ``out_*``
     - hold
     - -20
     - -18.4 to 47.1
     - -1.1 to 30.1
     - -20, kept
   * - ``out_ready``
     - setup
     - 444
     - 275.8 to 350.5
     - 134.2 to 182.8
     - **400**
   * - ``out_ready``
     - hold
     - 75
     - 238.2 to 311.5
     - 122.7 to 158.4
     - 75, kept
   * - ``evt_*``
     - setup
     - 444
     - -59.8 to -37.5
     - -167.5 to -148.7
     - 444, kept
   * - ``evt_*``
     - hold
     - 0
     - 14.5 to 46.5
     - 0.4 to 26.3
     - 0, kept
   * - ``rst_n``
     - setup
     - 236
     - 87.8 to 126.1
     - -195.9 to -168.1
     - **180**
   * - ``rst_n``
     - hold
     - 75
     - 188.1 to 210.7
     - 101.6 to 116.6
     - 75, kept

Revision 2 (``constraints/ser_engine.g1125.budget2.sdc``, and the port entries of
``signoff/ser_engine_g1125.toml``) moves two latest arrivals and one edge of the latency window.
The two arrivals move where the context leaves far more
room than revision 1 grants and the engine's own worst paths start: ``out_ready`` to 400 ps (seen
no later than 350.5 ps, 49.5 ps kept for later layouts of the cluster) and ``rst_n`` to 180 ps
(seen no later than 126.1 ps, 53.9 ps kept). The rest stays: the engine meets it and the context
leaves room. The egress hold keeps 1.6 ps of room at SS (``u_engine_se``), and the events' hold
0.4 ps at FF, in the budget's own terms; in flat timing their slack is at least +23.6 and +31.3 ps.
Every engine clock pin lay inside revision 1's latency window (SS 211.6 to 248.0 ps, FF 127.4 to
150.9 ps), but only 2.4 ps from its early edge at FF, where the 1.0625 GHz grade's pins had 7 ps
(132.0 ps). Revision 2 moves that edge from 125 to 120 ps
(``constraints/ser_engine.g1125.budget2.latency.sdc``); the SS window and the late edge at FF
stay. The layouts after the first confirmed the reason: the cluster's tree put the pins at 124.1 to
126.0 ps at FF, and its delay steps of about 14 ps at FF (24 ps at SS) cannot move them later
without pushing them past the late edge at SS (section Fixes). The engine's flow times one window
for both corners, the SS one, so its layout does not change with the FF edge, and its Liberty
views came out byte-identical too; its sign-off at FF and flat timing's window check do. Both revisions are kept in ``constraints/`` (with their shift
budgets, ``ser_engine.g1125.budget1.shift.sdc`` and ``ser_engine.g1125.budget2.shift.sdc``) and
handed off.

Fixes, each with its cause
--------------------------

Every layout below was judged at the finish stage and by flat timing of both levels; the
engines of B to D were also timed by the sign-off's ``slack`` check alone (``--only
slack,electrical``). Hold buffers are the hold repair's insertions in the stage logs (engine) and
``scripts/spine_cells.py``'s count at route (spine). C's cluster stopped at global route, so it
has no flat figures.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Layout
     - What changed
     - Result
   * - A: f541cb8
     - Budget revision 1 of the grade; nothing else
     - Engine sign-off +22.6 / +2.1 ps (setup SS / hold FF); flat +21.7 / +2.4 ps, shift hold at FF
       -2.0 ps (a miss); 2,512 hold buffers in the engine, 2,891 in the spine
   * - B
     - Revision 2; ``rst_n`` gets the port's hold delay cell at the cluster; the cluster's hold
       margin 10 to 14 ps
     - Engine +38.5 / +6.7 ps; flat +32.4 / +6.9 ps, shift +11.5 ps; 2,106 hold buffers in the engine,
       6,216 in the spine, spine cells 44,286 of the 45,000 allowed; a hold buffer in front of ``egr_ready[0]``'s
       port buffer
   * - C
     - As B, and the engine's hold margin 10 to 16 ps
     - Engine +38.2 / +9.4 ps, 3,601 hold buffers in the engine (2,106 in B) and 7,291 um2 of
       cells (7,202); the cluster stopped at global route, engine clock pins late (below)
   * - D: e2423bc
     - Revision 2; ``rst_n``'s delay cell; hold repair takes the ports 8 ps earlier at both
       levels in place of the larger margins; ``egr_ready``'s trunks kept free of hold delay;
       the clock delay's overshoot taken out
     - Engine +39.0 / +9.0 ps (slack check alone), 2,103 hold buffers in the engine, 7,204 um2; flat +23.8 /
       +5.3 ps, shift +10.2 ps; 3,949 hold buffers in the spine, spine cells 41,940; ``make cluster-ir``
       2.00% on VSS (14.01 mV), a miss; engine clock pins 126.0 ps at FF, 1.0 ps inside the
       window
   * - trials on D
     - M7 straps of the spine every 5 um; M6 straps of the spine 0.544 um wide; the root sized
       for the engine pins
     - M7: 1.75% on VSS at the landings (spine power mapped by name and cell, probe), routed
       with no violation, but two engine clock pins at 124.1 and 124.6 ps at FF; M6: stopped at
       global route, one pin 0.2 ps outside the window; root sizing: pins 5 ps later at SS, 0.5
       ps at FF
   * - E: fe38acd
     - D, with the spine's M7 straps every 5 um, the root sized for the pins (aimed at 200 ps),
       and budget revision 2's early edge at FF at 120 ps
     - Engine sign-off ``SIGNOFF PASS`` +39.0 / +5.4 ps; flat +29.9 / +6.9 ps, shift +9.8 ps;
       4,086 hold buffers in the spine, spine cells 42,082; pins SS 210.2 to 246.1 ps, FF 124.3
       to 147.6 ps; cluster sign-off and ``make cluster-ir`` in section Sign-off

The changes of D and E, each with its cause:

- **Engine setup** (review finding 3): the first layout's worst paths started at ``out_ready`` and
  ``rst_n``, whose budgets the context did not need. Revision 2 gives them the room that flat
  timing showed (section Rebudget). The engine's worst setup path is now inside the engine
  (``u_fixup.queue_row_q`` to ``u_fixup.written_q``), and its flow reads +29.9 ps at finish in
  place of +3.8.
- **Shift hold at FF** (-2.0 ps): ``rst_n`` reaches the core reset synchronizer's clear pins, whose
  removal check at FF in shift mode the flow does not see, since its functional constraints false
  the reset's hold. ``rst_n`` now gets the port's ``HB4xp67`` delay cell, as ``hresetn`` does for
  the same check (``flow/ser_cluster/settings_g1125.tcl``). Its assertion has two periods, so the
  delay costs nothing there. Flat shift hold at FF: +10.2 ps.
- **Port hold at FF** (review finding 5): the flow's port reference lies late at FF (section
  Correlation). B and C raised the hold margin for every path, which doubled the spine's hold
  buffers and grew the engine by 89 um2 to buy a few ps on the ports alone. D leaves the margin
  at 10 ps and gives hold repair the ports' earliest arrivals 8 ps earlier than the constraints
  write (settings ``port_hold_min``, ``flow/common.tcl`` ``port_hold``); the stage's reports read
  the constraints as written. The ingress data's hold into the skid buffers went from +2.4 to more
  than +8 ps in flat timing on D, whose worst hold at FF was ``scan_in[0]`` into a scan flop's scan
  input (+5.3 ps), a port that the setting leaves out; on E the worst is ``ing_data[1474]`` into a
  skid entry (+6.9 ps). Flat hold at FF stays above release 1.2's
  +4.2 ps.
- **egr_ready's trunk** (review finding 1): in release 1.2 and in layout B hold repair put a
  delay cell on ``egr_ready``'s trunk, between the port and its buffer or just behind the buffer,
  for a few flags near the port (the counters' ``event_seen``, ``egress_valid``), and so delayed
  the branches through the order unit's records, the cluster's worst setup paths. The cluster's
  clock tree stage now keeps the nets from each ``egr_ready`` port to its buffer, and from the
  buffer to its loads, free of it (settings ``hold_free_inputs``), so hold repair pads only the
  branches that need it. In D and E no hold cell stands on an ``egr_ready`` trunk (read from E's
  final netlist: each port drives its buffer, and each buffer two logic cells), and the flat worst
  setup path is no longer an ``egr_ready`` one.
- **Engine clock pins** (layout C): the clock tree stage's delay in front of the engine pins
  added one buffer when the pins lay 6.7 ps under their target, and its smallest size put them
  17.5 ps over it, so the pins left the latency window at global route and the stage stopped.
  ``delay_to_target`` (``flow/cluster_cts.tcl``) now takes the last buffer out where the mean lay
  nearer the target without it; in D it did (10.9 ps nearer). Release 1.2's tree added no such
  buffer, so its cluster is unchanged.
- **Counters** (review finding 2): ``u_regs.u_counters.counter[4][2]`` to ``counter[4][31]`` is the
  flat worst setup path of D at +23.8 ps (with the other counters' carry chains at +25.3 to +29.5
  ps). No budget moves it; it was left as it is, and in E the flat worst path is +29.9 ps.
- **The cluster's drop at the landings** (E): with the spine at 25.75 mW and each engine at
  70.83 mW on the workload at 888 ps (24.20 and 66.81 mW at 941 ps), ``make cluster-ir`` read
  14.01 mV (2.00%, over the limit by a rounding) on VSS in the spine on layout D, and 11.59 mV
  (1.66%) on VDD. The drop map (``VSS_landings.csv``) puts the worst cells in the spine's
  northern third, x 150 to 210 um and y 150 to 224 um, among the dispatch unit's steering and
  skid registers and their clock buffers, up to 14 mV, while the channel and the margins stay
  under 9 mV. Those cells stand under VSS bump rows (y = 137 and 187 um), so the drop is the
  grid's below M8: the spine's M6 straps hand their current to M8 through M7 straps only every
  10 um for each net. The grade's grid therefore puts the core grid's M7 straps every 5 um for
  each net (``settings_g1125.tcl``, ``m7_strap``). pdngen keeps that grid off the engines, so the
  new straps stand over the spine, the channel and the margins. A trial with M6 straps as wide
  as the engine's (0.544 um) was the other candidate; it stopped at global route for the clock
  pins (below) and was not measured. On D with the M7 straps, and the workload's power mapped
  onto its cells by name or cell type, the landings read 12.28 mV (1.75%) on VSS and 10.60 mV
  (1.51%) on VDD. Global routing overflowed on 882 tracks there against 328 on D, with no edge
  short of tracks, and the route had no violation. The change is a setting of the grid stage,
  not a script of its own that finds the spine by query; pdngen's core grid already stands only
  where the engines are not.
- **Engine clock pins at FF** (E): from D on, the pins lay at 124.1 to 126.0 ps at FF in flat
  timing, against revision 1's window edge at 125 ps, while SS had room at both edges (205 to
  255 ps window, pins 207.8 to 246.1 ps). The trunk's delay step is about 24 ps at SS and 14 ps
  at FF, too coarse to move the pins by the few ps needed without crossing the SS window's late
  edge. The root now takes the size among ``BUFx16f`` to ``BUFx4f`` whose pins lie nearest the
  target (settings ``root_sizes``, ``flow/cluster_cts.tcl``), and the target is 200 ps in place
  of 192 (``BUFx12f`` gave 200.2 ps): that moved the pins 5 ps later at SS but only 0.5 ps at FF.
  Revision 2 of the budget then moves the FF window's early edge to 120 ps, as section Rebudget
  gives. In E every pin lies inside the windows: SS 210.2 to 246.1 ps, FF 124.3 to 147.6 ps.

The 1.0625 GHz grade
--------------------

The 1.0625 GHz grade's constraints now read the same variables (941, 376, 470 and ``budget2``),
ECO 1 calls the shared via procedure, and the flow's new settings are unset for it. Rebuilt from
these commits in the working build, its engine's final DEF and GDS (168d9830..., 8c7f065e...),
ECO 1's DEF and GDS (338e4b5f..., 9031bfbd...), the engine's views and the cluster's final DEF,
netlist, SPEF and GDS (e373f183..., c52773ff..., 503b4cbe..., 5976f40f...) are release 1.2's
byte for byte, on f541cb8 and again on e2423bc; on fe38acd its cluster's clock tree stage, the
only one whose script changed since, came out byte-identical, so no later stage ran again. Its sign-off was not run again, since nothing
that it reads changed but the constraint files' text, which gives the same values.

Sign-off
--------

Both levels of E were signed off on the working build of fe38acd, one run at a time with sign-off
1.6d and ``-j 6 --record``, the engine first. ``runs/signoff.csv`` holds their figures
(``ser_engine_g1125``, ``ser_cluster_g1125``).

Engine (``signoff run signoff/ser_engine_g1125.toml``): ``SIGNOFF PASS``, 28 checks passed, in
about 32 minutes beside flat timing and the own checks. Setup +39.0 ps at SS
(``g_lane[1].u_lane.lane_count[0]`` to ``u_offset.message_offset[11]``), hold +19.5 ps at SS and
+5.4 ps at FF (``u_drain.out_control_q[3]`` to ``out_bytes[3]``, against revision 2's FF window);
power 70.83 mW on the workload at 888 ps (66.81 mW at 941 ps), of which the eight SRAMs take
49.55 mW (6.19 mW each); static drop 0.66% on VSS and 0.42% on VDD; DRC 0 markers beyond stock
(19,223 stock markers in 10 rules, on 36 of 140 windows); LVS passes; coverage 100% of lines
and branches; mutants 93.3% (28 of 30) and 100% in control logic. The same layout's slack check
on D, before the window moved, gave +39.0 ps and +9.0 ps.

Cluster (``signoff run signoff/ser_cluster_g1125.toml``): ``SIGNOFF OPEN``, 28 checks passed, open
``ir`` alone on its ``tool:`` row (3.14% on VDD, 22.0 mV at ``u_engine_ne``, and 2.36% on VSS, 16.5
mV at ``u_engine_nw``, at the engines' centre nodes; no spine cell above 1.11% and 1.44%), in about
80 minutes beside the other runs. The ``levels`` check found the grade's engine run (``SIGNOFF
PASS``) on the same GDS. Setup +33.4 ps at SS (``egr_ready[2]`` to
``u_order.g_engine_record[1].u_record.head[0]``, the path of review finding 1, now with no hold
cell on it; +32.0 ps at 941 ps in release 1.2), hold +27.2 ps at SS and +7.5 ps at FF in
``func`` and ``shift`` (``u_regs.u_counters.counter[2][19]`` into a skid register's scan input),
removal of ``hresetn`` in shift +11.1 ps at FF; power 309.37 mW on the workload at 888 ps (291.43
mW at 941 ps), cell area of the spine 6,980.4 um2; egress rate 128 bytes per cycle (the goal, 144
GB/s at 888 ps) and die area within the goals; DRC 0 markers beyond stock in 166 of 828 windows
(275,200 stock markers in 14 rules); LVS passes; coverage 100% of lines and branches; mutants
86.7% (26 of 30) and 95% in control logic.

Own checks of the grade, each with its bad input (``make GRADE=g1125 ...`` on the working build of
fe38acd):

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Result
     - Bad input
   * - ``flat-timing``
     - PASS in ``func`` and ``shift`` at SS and FF: setup +29.9 ps, hold +27.2 ps at SS and +6.9 ps
       at FF in ``func``; ``shift`` hold +27.2 and +9.8 ps; no boundary below the engine alone;
       every clock pin inside the grade's window
     - the core clock at 600 ps, half of the engine's parasitics, no cluster parasitics, a
       230 to 235 ps window: each rejected
   * - ``clock-targets``
     - PASS: 488.5 ps from the pin at SS, 235.3 ps inside an engine, skew 45.4 ps (SS) and 32.9
       ps (FF)
     - ``u_engine_ne``'s pin on the latest leaf: rejected (724.6 ps)
   * - ``cluster-ir``
     - PASS at the landings: VDD 1.45% (10.13 mV in the spine, 10.11 mV at the engine sinks), VSS 1.87%
       (13.06 mV and 9.75 mV), with the spine at 25.75 mW and each engine at 70.83 mW; the node
       model gives 3.15% and 2.37% at the engines, the sign-off's figures; with the SRAMs at 1.5 mW
       1.41% and 1.79%. On D, without the denser M7 straps, VSS read 14.01 mV (2.00%, FAIL)
     - the engines at ten times their power, on VSS: rejected (13.88% in the spine)
   * - ``spine-cells``
     - PASS, 42,082 placed cells besides taps (4,086 hold buffers, 1,537 input and 1,119 output
       port buffers)
     - ten thousand hold buffers more: rejected (52,082)
   * - ``check_cluster``
     - PASS, 10 engine and 12 cluster items: density 54.0%, SLVT 0%, channels, outline, pins,
       scan chains and layers
     - an SRAM set in the wrong orientation, engines with 30% SLVT: rejected
   * - ``scan-shift``
     - PASS, 4 engine chains and 21 cluster chains
     - two engine chains crossed: rejected
   * - ``four-state``
     - PASS, both levels in RTL and after synthesis
     - the egress flag without its reset: rejected

Hand-off on the working build
-----------------------------

``make GRADE=g1125 handoff`` and ``make GRADE=g1125 handoff-readback`` ran on a clean clone of
fe38acd whose build folder was the working build (after ``make GRADE=g1125 flat-timing`` there,
since the hand-off refuses flat timing reports older than the constraints it copies):
``handoff: PASS 65 files`` in ``build/g1125/handoff/``, with both budget revisions of the grade,
their shift budgets and latency windows, and each level's ``constraints/grade_vars.txt``; each of
its three bad inputs rejected. The read-back passed (``handoff_readback: PASS``), and the cluster
timed through the grade's engine views gave the same slack with the project's and the resolved
constraints in every session: ``func`` setup +28.9 ps at SS, hold +8.3 ps at FF, ``shift`` hold
+9.8 ps at FF; its three bad inputs rejected.

Release run
-----------

Release 1.3 rests on ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit 13bbbd7 with an
empty build folder, run from 09:44 to 11:43 on 2026-12-22 (1 h 59 min, sign-off 1.6d, 8 layout
threads). An earlier start of the same run, on another machine, was stopped by a restart of that
machine during the grade's engine sign-off, and its figures are not used. The run built the
1.0625 GHz grade (the engine with release 1.0's scripts, ECO 1, the cluster around the ECO'd
engine), signed off both of its levels, built the 1.125 GHz grade's engine and cluster, signed
them off, and ran every own check of each grade. Its summary::

   ok    ser_engine_eco1: SIGNOFF PASS ser_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ser_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ok    ser_engine_g1125: SIGNOFF PASS ser_engine_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ser_cluster_g1125 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat_timing, clock_targets, cluster_ir, spine_cells, floorplan, scan_shift, four_state
   ok    flat_timing_g1125, clock_targets_g1125, cluster_ir_g1125, spine_cells_g1125, floorplan_g1125, scan_shift_g1125, four_state_g1125
   signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending

(The two ``ok`` lines of own checks join the summary's fourteen lines, one for each check.) The
sign-off reports ended at 09:58 (engine, 1.0625 GHz), 10:26 (cluster), 10:40 (engine, 1.125 GHz)
and 11:07 (cluster); the own checks ran from 11:07 to 11:43. Each own check rejected its bad
inputs in the run.

The final layouts came out byte for byte as the working build's of fe38acd, and the 1.0625 GHz
grade's as release 1.2's (SHA-256, first eight digits):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - DEF
     - GDS
   * - Engine, 1.125 GHz
     - b50e2f75
     - bf396bb6
   * - Cluster, 1.125 GHz
     - d08bd6ed
     - 8fa8232b
   * - Engine, 1.0625 GHz (the GDS after ECO 1)
     - 168d9830
     - 9031bfbd
   * - Cluster, 1.0625 GHz
     - e373f183
     - 5976f40f

Every figure of the sign-off reports and of the own checks is therefore the working build's, as
given in section Sign-off: engine setup +39.0 ps at SS, hold +19.5 ps (SS) and +5.4 ps (FF),
power 70.83 mW, IR 0.66%; cluster setup +33.4 ps, hold +27.2 ps (SS) and +7.5 ps (FF), power
309.37 mW, spine cell area 6,980.4 um2, ``ir`` 3.14% (VDD) and 2.36% (VSS) at the engines' centre
nodes; flat ``func`` setup +29.9 ps at SS and hold +6.9 ps at FF, ``shift`` hold +9.8 ps at FF;
insertion 488.5 ps and skew 45.4 ps at SS; ``make cluster-ir`` 1.45% and 1.87% at the landings;
42,082 spine cells. The 1.0625 GHz grade's figures are release 1.2's (engine +47.0 ps, cluster
+32.0 ps and 2.97% / 2.23%, flat +41.3 ps and +4.2 ps). ``SIGNOFF_RECORD=1`` left
``runs/signoff.csv`` unchanged: its rows of both grades already held these figures.

The hand-offs were made from the same build at the same commit, with no uncommitted changes:
``make handoff`` (``handoff: PASS 63 files listed in build/handoff/MANIFEST``, ended 14:15) and
its read-back (``handoff_readback: PASS``, ended 14:18), then ``make GRADE=g1125 handoff``
(``handoff: PASS 65 files listed in build/g1125/handoff/MANIFEST``, ended 14:18) and its
read-back (14:21 to 14:23, ``handoff_readback: PASS``); each rejected its bad inputs. The
grade's read-back timed the cluster through the grade's engine views at ``func`` setup +28.9 ps
at SS and hold +8.3 ps at FF, ``shift`` hold +9.8 ps at FF, with the project's and the resolved
constraints alike (``runs/handoff.rst``, Run of release 1.3).

Second DRC draw and record analyses
-----------------------------------

These ran on the working build of fe38acd on 2026-12-22, beside a first start of the release run
that a restart of the machine stopped; that start's grade layouts matched the working build's
byte for byte (DEF and GDS of both levels, by SHA-256):

- Second DRC draw on the grade's cluster (``signoff run signoff/ser_cluster_g1125.toml --only drc
  --seed 2 -j 4``, its own ``--out``, 06:32 to 07:46): ``PASS``, 0 markers beyond stock in 166
  other windows of the 828 (275,045 stock markers in 15 rules). The other 496 windows were not
  drawn.
- The spine's power from the grade's cluster sign-off (``make GRADE=g1125 spine-power``): 26.05 mW
  of the cluster's 309.37 mW; clock 4.60, sequential 12.36 and combinational 9.09 mW, the last
  with 0.38 mW in hold buffers, 1.38 mW in port buffers, 3.69 mW in repair buffers and 3.64 mW in
  logic. The 25.75 mW that the grid settings name came from layout D's figures.
- Hold buffers by class (``make GRADE=g1125 buffer-classes``, ``func`` with ``scan_en`` held at 0):
  4,086 hold buffers, worst hold +27.2 ps at SS and +8.3 ps at FF in that session. The ingress
  class (``ing_data`` into the dispatch skid entries) holds 1,511 of them, with a bare slack of
  -55.4 ps at FF and -69.2 ps at SS, the port budget; the order unit's receive skid entries hold
  1,037 (bare -1.6 ps at FF). ``egr_ready`` now reaches hold buffers only on the branches to
  ``u_order.egress_valid`` (9 cells) and ``u_regs.u_counters.event_seen`` (5 cells), none on its
  trunk.
- Parallel runs (``make GRADE=g1125 parallel-runs``): in the spine, 3,157 signal nets on M7 with
  59,385 um of M7, 16,829 um of it beside another net; the longest pair runs 71.6 um
  (``net4498`` and ``net4539``, both to ``u_engine_sw/in_data``), the longest pair of two bus
  nets 33.9 um (ingress, rank 61). The longest M5 pair runs 75.5 um. Over the engines, 9 nets use
  M7, in 3 pairs, the longest 5.9 um. The worst max-slew slack of the 18 nets of the top M7 pairs
  is 41.6 ps (limit 320 ps). A DEF cut off in its NETS section was rejected. Crosstalk is not
  analysed by any check.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0625 GHz, release 1.2
     - 1.125 GHz, first layout (A)
     - 1.125 GHz, E (release run of 13bbbd7)
   * - Engine setup / hold at FF, sign-off
     - +47.0 / +7.8 ps
     - +22.6 / +2.1 ps
     - +39.0 / +5.4 ps
   * - Cluster setup / hold at FF, sign-off
     - +32.0 / +5.1 ps
     - not run
     - +33.4 / +7.5 ps
   * - Flat setup / hold at FF, ``func``
     - +41.3 / +4.2 ps
     - +21.7 / +2.4 ps
     - +29.9 / +6.9 ps
   * - Flat hold at FF, ``shift``
     - +9.8 ps
     - -2.0 ps
     - +9.8 ps
   * - Engine cells at route, density at placement
     - 7,233 um2, 54%
     - 7,233 um2, 54%
     - 7,204 um2, 54%
   * - Hold buffers, engine / spine
     - 2,571 / 2,761
     - 2,512 / 2,891
     - 2,103 / 4,086
   * - Spine placed cells at route
     - 40,813
     - 41,087
     - 42,082
   * - Engine power, spine power
     - 66.81, 24.20 mW
     - not run
     - 70.83, 25.75 mW
   * - ``make cluster-ir`` at the landings, VDD / VSS
     - 1.66% / 1.95%
     - not run
     - 1.45% / 1.87%
   * - Engine clock pins in flat timing, FF
     - 130.8 to 152.3 ps
     - 127.4 to 150.9 ps
     - 124.3 to 147.6 ps

Not run
-------

- The grade's figures before the release run came from the working build, where each level's
  layout was rebuilt as its inputs changed and the sign-off runs were started by hand; the
  release run (section Release run) gave the same layouts and figures.
- The second DRC draw and the record analyses ran on the working build, not in the release run
  (section Second DRC draw and record analyses); 496 of the cluster's 828 DRC windows were not
  drawn.
- A sign-off run of the cluster on layouts A to D; D's was stopped after 21 of its checks had
  ended, 20 passing and ``ir`` open on the ``tool:`` row, when the drop at the landings asked for E.
- No check analyses crosstalk or electromigration, at either grade.
