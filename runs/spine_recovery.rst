Spine area and power recovery
=============================

Release 1.2 lays the cluster out again around the engine of release 1.1, which is reused as it
is (release 1.0's engine scripts, then metal-only ECO 1). The engine clock pins are driven by
buffers of their own that the clock tree stage places and sizes, and the global route's repair no
longer buffers nets into and over the engines against crosstalk. Every figure below is from
``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 14b1121 with an empty build
folder (the release run), unless a row names release 1.1's run on ef31e18, whose layouts were
kept. The working build of the same commit gave byte-identical cluster reports and DEF up to
route, and the engine's final DEF and GDS are release 1.1's files byte for byte.

.. image:: ser_cluster_route.png
   :width: 480
   :alt: Routed cluster of release 1.2

.. image:: ser_cluster_route_1_1.png
   :width: 480
   :alt: Routed cluster of release 1.1

The first picture is release 1.2's routed cluster, the second release 1.1's. The two M7 wires
that cross ``u_engine_sw`` from south to north in 1.2 are scan nets: one of the ``scan_en`` tree
(``net2``, to the scan enables of ``u_regs``) and the chain from ``u_engine_nw/scan_out[3]``
(``net874``), section Crosstalk is not analysed. ``ser_cluster_route_paths.txt`` gives the
worst paths of the release run's sign-off.

The cause
---------

In release 1.1 the spine held 55,173 placed cells at route besides taps, and 11,592 of them were
``load_slew`` buffers, nearly all from the global route stage's ``repair_design``:

.. code-block:: text

   [INFO RSZ-9972] Found 12144 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 11409 buffers in 10836 nets.

No limit asked for them. This is the layout tool's buffering against crosstalk, which its repair
runs for nets into and over hardened blocks whether or not a limit is broken
(``tools/README.rst``). The same repair had also been keeping the engine clock pins sharp: the
H's two row buffers each drove two engine pins across half the spine, and without the repair the
pins' slew at SS rose from 42.5 to 86.1 ps and the north pair came 22 ps after the south pair
(``cluster_route.rst``, section The global route's repair).

The fix
-------

- The cluster's stages read ``tools/cluster_layout_hook.tcl`` after the constraints, which turns
  the crosstalk buffering off. The repair still mends every slew, capacitance and fanout limit,
  and the global route stage still stops when a limit is broken on its routes.
- The H's row buffers are gone. The root drives four buffers, one in the spine beside each engine
  clock pin, just clear of the engine's halo, on the trunk's layers (M6, M7) and wide rule. Each
  is sized as the smallest of ``BUFx4f`` to ``BUFx16f`` that gives its pin 40 ps at SS, and
  ``BUFx4f`` gave 31.5 ps at the clock tree stage. The trunk's delay buffers then aim the pins as
  before.
- ``report_clock_arrivals`` gives each engine pin's early and late arrival and slew and how far
  apart the four pins lie, at the clock tree, global route, route and finish stages. The global
  route stage stops when a pin leaves budget revision 2's window at SS or FF. Its estimates come
  out earlier than flat timing on the routed layout finds the pins, by 7.1 to 9.7 ps (early) and
  10.2 to 13.2 ps (late) at SS and 15.9 to 18.0 and 19.5 to 22.0 ps at FF in release 1.1, so the
  stage adds the least early and the greatest late of these (``engine_pin_route_shift``) before it
  judges. With windows of 240 to 245 ps at SS and 150 to 155 ps at FF
  (``tests/cases/ser_cluster_pin_window_narrow.tcl``), which ``make cluster_final`` runs again
  whenever the global route changes, it stopped::

     u_engine_ne/clk at SS: 206.5 to 234.6 ps (213.6 to 247.8 ps with the route shift), window 240 to 245 ps
     FLOW ERROR: 8 engine clock pin arrivals outside the latency window at 9_groute

The first try kept the row buffers and put the pin buffers behind them. The pins' mean arrival
at SS came to 207.3 ps at the clock tree stage, where the stage aims at 192 ps and release 1.1
reached 199.2 ps, and the trunk's delay buffers can only add. Driving the pin buffers from the
root took the row stage out, and the pins came to 197.1 ps with no delay buffer.

Global route against release 1.1
--------------------------------

Each stage's own report (``reports/9_groute_clock.txt``, ``9_groute_summary.txt``), with the
global route's estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at global route
     - Release 1.1 (ef31e18)
     - Release 1.2 (14b1121)
   * - Engine pins at SS, early and late (ps)
     - 204.4 to 205.2, 233.2 to 234.1
     - 205.8 to 207.0, 233.8 to 235.1
   * - Engine pins at FF, early and late (ps)
     - 114.3 to 115.1, 130.3 to 131.2
     - 111.7 to 112.7, 126.7 to 127.9
   * - Engine pins' mid arrivals apart, SS (ps)
     - 0.9
     - 1.2
   * - Engine pin slew at SS (ps)
     - 42.5 (41.7 to 45.3 read again from the saved stage)
     - 35.3 to 35.5 (35.6 to 35.9 read again)
   * - Setup at SS, hold at SS and FF (ps)
     - +40.6, +27.6, +9.2
     - +25.8, +32.1, +8.4
   * - Skew and insertion of clk at SS (ps)
     - 44.1, 507.1
     - 39.5, 500.9
   * - Overflow against the 25% adjustment
     - 125 tracks on 121 edges, none short of tracks
     - 234 tracks on 231 edges, none short of tracks
   * - ``repair_design`` on the global routes
     - 11,409 buffers on 10,836 nets
     - 1 buffer on 1 net
   * - Hold buffers added at the clock tree stage and at global route
     - 2,191 and 1,313
     - 1,693 and 1,034
   * - Spine cells besides taps (``scripts/spine_cells.py``)
     - 55,173
     - 40,813
   * - Cell area, engines included (um2)
     - 60,605
     - 59,470

The one buffer that the repair still adds, ``load_slew8995``, is on an ingress data net: the port
buffer of one ``ing_data`` bit into both entries of its skid buffer in ``u_dispatch.g_queue[1]``,
which met the slew limit too narrowly for what routing may add (``RSZ-9914``). No other net class
breaks a limit, and the limits check after the repair finds none broken.

Setup at global route fell from +40.6 to +25.8 ps. The worst path starts at ``egr_ready[2]``,
whose port buffer now has a hold buffer behind it (``hold7495``, 38.5 ps at SS), and ends at
``u_order.g_engine_record[1].u_record.head[0]``; the next is 12 ps better. The overflow nearly
doubled but stays in the spine (x 162 to 196 um), and routing ended with 0 violations.
Detailed routing was started on these figures.

After routing (``reports/10_route_*``, read again from the saved stage with its SPEF for both
releases):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure after routing
     - Release 1.1
     - Release 1.2
   * - Engine pins at SS, early and late (ps)
     - 210.0 to 213.4, 241.5 to 245.5
     - 213.8 to 216.2, 244.7 to 247.4
   * - Engine pins at FF, early and late (ps)
     - 128.6 to 131.5, 147.7 to 151.2
     - 129.4 to 131.6, 147.8 to 150.4
   * - Engine pin slew at SS and FF (ps)
     - 39.2 to 42.1, 25.6 to 28.2
     - 34.8 to 35.1, 16.7 to 16.9
   * - Setup at SS, hold at SS and FF, the flow's timer (ps)
     - +43.2, +27.6, +8.6
     - +26.7, +31.2, +6.0

Hold and port buffers by class
------------------------------

``make buffer-classes`` (``scripts/buffer_classes.sh``) follows each hold buffer of the routed
spine to the endpoints that it serves, and takes the worst hold path to each endpoint at FF and at
SS, in ``func`` with ``scan_en`` at 0, on the route stage's SPEF. "Bare" is that path's slack with
the hold cells on it taken off, and the class asks for its buffers at a corner where the bare
slack is negative. A class whose bare slack is positive but under the clock tree stage's 10 ps
hold margin is counted as asked by the margin. Delays are the library's, mean of rise and fall.
It was run on release 1.1's layout and on the working build of 14b1121, whose route stage equals
the release run's.

.. list-table::
   :header-rows: 1
   :widths: 40 9 9 14 14 14

   * - Class (start to endpoints)
     - 1.1
     - 1.2
     - Delay each at FF (ps)
     - Bare slack FF / SS, 1.2 (ps)
     - Asked at
   * - ``ing_data`` to the skid entries of ``u_dispatch``
     - 807
     - 1,181
     - 17.6
     - -55.3 / -68.4
     - both
   * - skid entry to skid entry, ``u_dispatch``
     - 826
     - 340
     - 17.2
     - +3.4 / +22.5
     - margin
   * - skid entry to steering, ``u_dispatch``
     - 263
     - 401
     - 17.5
     - -1.2 / +14.4
     - FF
   * - steering to skid entry and to steering
     - 642
     - 465
     - 18.3
     - -4.0 / +10.2
     - FF
   * - ``u_order`` receive skid buffers among themselves and to egress
     - 576
     - 118
     - 17.0
     - +1.3 / +22.1
     - margin
   * - ``u_regs`` counters and snapshots
     - 187
     - 120
     - 16.9
     - -4.3 / +12.3
     - FF
   * - ``egr_ready``, ``ing_last``, ``ing_valid``, ``scan_in`` to their registers
     - 7
     - 20
     - 13 to 44
     - -26.4 / -42.1
     - both
   * - the other small classes
     - 231
     - 116
     - 17
     -
     - mostly margin
   * - All
     - 3,539
     - 2,761
     -
     -
     -

Release 1.1's layout holds 3,539 cells named ``hold`` and 2,622 port buffers. The 2,909 hold
and 2,625 port buffers that ``cluster_route.rst`` gives were counted on an earlier layout of the
same flow (54,740 cells besides fill and taps).

By corner, release 1.2's 2,761 hold cells are asked for at both corners (1,199), at FF alone
(969), by the 10 ps margin alone (587), at neither (3), and 3 reach no timed endpoint.

- The ingress class is the port budget. Each ``ing_data`` bit enters both entries of its skid
  buffer with a minimum input delay of 0 ps at the reference register's clock, and even behind its
  ``HB4xp67`` port cell it misses hold by 55 ps at FF and 68 ps at SS without the hold cells. The
  delay that a bit needs is set by the budget, which is the specification's, so these stay. They
  rose from 807 because release 1.1's crosstalk buffers on these nets added delay that hold repair
  then did not have to.
- The register-to-register classes in ``u_dispatch``, ``u_order`` and ``u_regs`` miss by 1 to 4
  ps at FF without their cells: local skew between clock gate branches and the 8 ps hold
  uncertainty. They stay.
- The 587 cells that only the margin asks for are the clock tree stage's 10 ps hold margin, which
  the global route and extraction then use up: release 1.1 ended with +4.0 ps of hold at FF in
  its sign-off, so the margin stays.

Port buffers: every switching port gets one beside its pin (``buffer_ports``), so that the
outside load and the wire to the pin never reach the logic. Release 1.2 has 1,524 on inputs and
1,119 on outputs (1.1: 1,503 and 1,119). 1,502 of the input cells are the ``HB4xp67`` delay cells
of ``ing_data``, which give each bit its hold delay once for both skid entries; without them the
ingress would miss hold at FF by a further 41 to 49 ps. 1,024 of the output cells are the ``BUFx2``
of ``egr_data``, with 36 to 59 ps of hold slack at FF behind them. The 18 input buffers that
only 1.2 names so (``ahb_addr``, ``ahb_sel``, ``ahb_size``, ``ahb_trans``, ``ing_last``,
``ing_valid``, ``scan_in``) are in 1.1 as well, renamed ``rebuffer`` and ``max_length`` by the
repair that replaced them at its clock tree stage. ``hresetn``'s delay cell is likewise named
``rebuffer3145``. They all stay.

The engine's growth from 25,603 cells at synthesis to 30,786 placed at route, besides 2,361 taps
(release 1.1's engine, which 1.2 reuses):

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Class
     - Cells
     - Name prefixes
   * - Hold buffers
     - +2,571
     - ``hold``
   * - Repair on setup and limits
     - +2,156
     - ``rebuffer`` 1,631, ``remap`` 525
   * - Port buffers
     - +665
     - ``input`` 392, ``output`` 273
   * - Clock tree
     - +339
     - ``clkbuf``, ``clone`` of the SRAM clock buffers
   * - Slew repair
     - +2
     - ``load_slew``
   * - Synthesized cells removed or rebuilt
     - -550
     - mostly ``AO32x1``, ``INVx1``, ``AND2x2``

Scan adds no cell: 6,984 ``DFFHQNx1`` are swapped for ``SDFHx1`` in place. The engine's stages
report no crosstalk buffering (no ``RSZ-9972`` or ``RSZ-9970`` in their logs), so a later engine
release has nothing to take back that way. Its 2,571 hold buffers come from the same 10 ps margin
at its clock tree and global route stages and would be the place to look, against the engine's
own +7.8 ps of hold at FF and the 4 to 6 ps that flat timing loses inside a partition.

Crosstalk is not analysed
-------------------------

No check of the project or of the sign-off measures crosstalk, so neither release has a figure for
it, and the buffers that release 1.1's repair added against it were never shown to be needed.
``make parallel-runs`` (``scripts/parallel_runs.py``, ``scripts/parallel_slews.tcl``) lists the
longest runs of two nets on adjacent tracks, from the routed DEF, with their loads' slew at SS.

Over the engines, M7 carries almost nothing in either release: 3 signal nets and 15.8 um of wire
in 1.1, 7 nets and 277.4 um in 1.2. The ingress and egress buses leave and enter the die over the
spine. The longest adjacent pair over an engine is 1.5 um in 1.1 and 2.0 um in 1.2. The longest
single net over an engine in 1.2, ``net2``, crosses ``u_engine_sw`` on M7 for 95.6 um and reaches
146.5 ps of slew at its flops' scan enable pins.

In the spine the longest adjacent runs are the engines' data nets, each one buffer from an engine
pin, and none of the top ten in 1.2 is an ingress or egress bus net:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Top ten adjacent pairs in the spine, M7
     - Release 1.1
     - Release 1.2
   * - Longest pair (um)
     - 36.6 (``u_engine_ne/out_data[198]`` and ``[237]``)
     - 77.4 (``u_engine_sw/in_data[328]`` and ``[334]``)
   * - Tenth pair (um)
     - 27.0
     - 52.6
   * - Load slew at SS on those nets (ps)
     - 42 to 70
     - 115 to 181
   * - Bus nets among them
     - two pairs (``ing_data[898]``, ``[904]``; ``[128]``, ``[138]``)
     - none; the longest bus pair is 34.4 um, 41st
   * - M7 in the spine
     - 51,204 um
     - 62,549 um

Without the repair's buffers these nets are driven end to end by one cell, so their runs are
about twice as long and their edges 2.5 times slower, within the 320 ps slew limit (worst
max-slew slack 64.3 ps). Engine input pins that had 31 to 50 ps in 1.1 see 80 to 147 ps.
Crosstalk on them is not measured, and the engine boundary timing in flat timing is the only check
that reads these slews (section Sign-off).

Sign-off
--------

The release run took 1 h 53 min (22:13 on 2026-12-21 to 00:06 on 2026-12-22). It built both levels to GDS in about six minutes, signed off
the ECO'd engine (thirteenth run, ``SIGNOFF PASS``, 29 checks, its figures release 1.1's) and
ended the cluster's ninth run in ``SIGNOFF OPEN`` on the ``ir`` row alone
(``cluster_signoff.rst``). Every own check passed:

.. code-block:: text

   ok    ser_engine_eco1: SIGNOFF PASS ser_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   open  ser_cluster: SIGNOFF OPEN ser_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat_timing
   ok    clock_targets
   ok    cluster_ir
   ok    spine_cells
   ok    floorplan
   ok    scan_shift
   ok    four_state
   signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (ef31e18)
     - Release 1.2 (14b1121)
   * - Cluster verdict
     - ``SIGNOFF OPEN``, 29 passed, open ``ir``
     - ``SIGNOFF OPEN``, 28 passed, open ``ir`` (no ``frozen`` now)
   * - Cluster setup at SS, hold at FF (ps)
     - +57.6, +4.0
     - +32.0, +5.1
   * - Flat ``func``: setup at SS, hold at FF (ps)
     - +49.2, +3.6
     - +41.3, +4.2
   * - Flat ``shift``: setup at SS, hold at FF (ps)
     - +999.2, +3.3
     - +1,188.6, +9.8
   * - Engine clock pins in flat timing, SS (ps)
     - 211.5 to 247.3
     - 215.2 to 249.2
   * - Engine clock pins in flat timing, FF (ps)
     - 130.2 to 153.2
     - 130.8 to 152.3
   * - Boundary slack below the engine alone
     - none
     - none
   * - Insertion at SS, inside an engine, skew at SS (ps)
     - 492.1, 245.3, 39.1
     - 484.9, 242.7, 30.8
   * - Spine cells at route besides taps
     - 55,173
     - 40,813
   * - Spine cell area (um2)
     - 8,023.2
     - 6,888.1
   * - Cluster power (mW)
     - 294.14
     - 291.43
   * - Sign-off IR at the engines' centre nodes, VDD and VSS
     - 2.97%, 2.23%
     - 2.97%, 2.23%
   * - ``make cluster-ir`` at the landings, VDD and VSS
     - 1.81%, 1.97%
     - 1.66%, 1.95%
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass

Power before and after
----------------------

The spine's share is the cluster's ``power_mw`` less the four engines' runs (66.81 mW each), and
its groups are summed from the sign-off's per-instance power (``make spine-power``), which
matches the run's own group figures to 0.01 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spine power at TT on the workload (mW)
     - Release 1.1
     - Release 1.2
   * - Clock
     - 4.09
     - 4.18
   * - Sequential
     - 11.33
     - 11.71
   * - Combinational
     - 11.48
     - 8.31
   * - of it hold buffers
     - 0.29
     - 0.25
   * - of it port buffers
     - 0.82
     - 1.27
   * - of it repair buffers (``rebuffer``, ``load_slew``, ``max_length``)
     - 8.38
     - 3.55
   * - of it other logic
     - 1.99
     - 3.24
   * - Spine
     - 26.91
     - 24.20
   * - Cluster, engines included
     - 294.14
     - 291.43

The repair buffers took 4.83 mW less, and the logic and port buffers that now drive the long
nets themselves took 1.70 mW more. The clock rose by 0.09 mW with the four pin buffers, and the
sequential group by 0.38 mW, as the registers' inputs now see slower edges.

What was not run
----------------

- Crosstalk is not analysed by any check (section Crosstalk is not analysed).
- The release run drew 166 of the cluster's 828 DRC windows. A second draw on the release run's
  build (``signoff run signoff/ser_cluster.toml --only drc --seed 2``, its own ``--out``, 00:21 to
  00:49 on 2026-12-22) passed with no marker beyond stock in 166 other windows (193,800 stock
  markers in 15 rules). The other 496 windows were not drawn.
- The hold and port buffer classes and the parallel runs were measured on the working build of
  14b1121, whose route stage is byte for byte the release run's, not in the release run itself.
- Only ``func`` mode was classified for hold buffers.
- ``SIGNOFF_RELEASE=1`` was not run: the open ``ir`` row fails it.
