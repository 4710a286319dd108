Cluster clock tree and routing
==============================

The cluster was taken from its placed database to a routed, filled layout with ``make cluster_final``
(stages ``8_cts`` to ``11_finish`` and the stream), on the routed engine's views and GDS (the engine's
``11_finish`` of 17:46, its views written from the finished engine with extracted parasitics). Every
figure here is from the flow's own timer, with the engine timed by its Liberty views, so the engine's
internal paths are not in it. The SRAM view is typical only, so figures through it are estimates.

.. image:: ser_cluster_route.png

Engine pins off the tracks
--------------------------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_engine_nw/in_ready (ser_engine). 1532 pins have none ...
   1532 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

The engines stood exactly at 13.5 um and 119.88 um, the heights that the margins give. Their pins lie
on the engine's own M4 and M6 tracks, which repeat every 0.048 and 0.064 um from the engine's origin,
so an engine is on the cluster's tracks only where its origin is a multiple of 0.192 um. The engine
rows now go to the nearest such height (13.44 and 119.808 um), which leaves the channel at 10.79 um.
The router then reached every pin.

Clock tree on the routed views
------------------------------

On the first routed engine views the spine was 19 ps later than the middle of the engine's internal
latency, and the four paths from the spine's reset copies to the engines' ``rst_n`` missed by up to
51 ps. A strong buffer ahead of the H to the engine pins now delays the engines when the spine is
late, and the spine's delay line takes up the rest. The ``rst_n`` arc of those views was about 250 ps
tighter than the engine's own ``rst_n`` paths, and the engine views written at 17:47 no longer show
it; the miss left with them.

The routed trunk came out about 28 ps later than its estimate at the clock tree stage, which put the
engine pins 4 to 6 ps past the late edge of the engine's latency window (245 ps). The pins are now
aimed at 192 ps at that stage, and the spine may stay up to 20 ps later than the engines' middle, so
that the engine pins need no extra delay. A delay buffer's last size is chosen for the arrival nearest
its target.

Hold buffers
------------

Hold repair first added 3,568 buffers at the clock tree stage and 4,055 more at global route. Nearly
all of the first ones padded the ingress data into both entries of each queue's skid buffer, because
the ingress budget starts at the mean clock arrival. The ingress data ports now get a delay cell
(``HB4xp67``) as their port buffer, which gives the delay once for both entries, and global routing
repairs only ends that fail, since the clock tree stage already left a 10 ps margin. The two stages
then added 1,577 and 1,242 buffers.

Scan enable tree
----------------

The first sign-off run of ``slack`` and ``electrical`` on the routed cluster found 82 scan enable pins
over the 320 ps slew limit (worst 355 ps, at ``u_order.g_receive[3]``'s skid entries). The constraints
hold ``scan_en`` at 0, and the repair passes constant nets by, so the clock tree and global route
stages now lift that case analysis while ``repair_design`` runs.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``8_cts``
     - ``9_groute``
     - ``10_route``
     - ``11_finish``
   * - Setup WNS at SS (ps)
     - +28.6
     - +74.9
     - +71.0
     - +71.0
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS at SS / FF (ps)
     - +27.9 / +9.9
     - +32.1 / +9.3
     - +27.3 / +6.7
     - +27.3 / +6.7
   * - Clock skew, clk, SS / FF (ps)
     - 45.6 / 24.3
     - 46.3 / 24.4
     - 42.4 / 25.0
     - 42.4 / 25.0
   * - Insertion, clk, late at SS (ps)
     - 491.8
     - 504.3
     - 516.1
     - 516.1
   * - Area, engines included (um2)
     - 59,571
     - 60,608
     - 60,608
     - 60,608

Timing from ``10_route`` on is on extracted parasitics. Global route ends with no gcell edge short of
tracks, and with 306 tracks over the capacity that the 25% layer adjustment leaves, on 300 edges,
all horizontal and inside the spine (0.1% of the die above 100%, tightest at 186, 200 um). The
router ended with 0 violations, and ``check_antennas`` found none. ``repair_design`` on the global
routes buffers about 11,600 nets that run into or over the engines for sharper edges; they add about
1,000 um2. The section on the global route's repair below tells what they serve.

The clock arrivals of ``11_finish``, mean of early and late:

.. code-block:: text

   SS
     u_engine_nw/clk  early  212.2  late  244.0  registers  435.5 to  475.8
     u_engine_se/clk  early  210.8  late  242.5  registers  434.1 to  474.4
     engine internal latency 207.4 to 247.8 at a pin slew of 40.0
     clk  spine registers 10466   463.3 to  476.5, mean  471.3, latest late  516.1
     hclk spine registers   565   267.3 to  274.1, mean  271.5, latest late  294.8
     clk cluster-wide: skew 42.4 ps, insertion 516.1 ps (late)
   FF
     clk cluster-wide: skew 25.0 ps, insertion 293.8 ps (late)

The finished cluster holds 54,740 cells besides fill and taps (2,909 hold buffers, 2,625 port
buffers, 469 clock buffers), and the stream merges the routed engine's GDS into all four instances.
The stages took 35 s (clock tree), 25 s (global route), 17 s (detailed route) and 14 s (finish) on 6
threads, and the stream 62 s.

Sign-off timing
---------------

``signoff run signoff/ser_cluster.toml --only slack,electrical`` on the final layout passed
``electrical`` and failed ``slack``. Hold meets at every corner (+6.2 ps at FF), and every setup miss
starts at a reset pin, 942 endpoints at ``rst_n`` and 21 at ``hresetn``:

.. code-block:: text

   fail output_setup/func/SS: -0.58658 ns (at least 0), rst_n to ing_ready[1]; 29 of 1098 endpoints miss
   fail setup/func/SS: -0.56528 ns (at least 0), rst_n to u_regs.u_counters.counter[4][7]$_DFFE_PP_/D; 934 of 23661 endpoints miss

These paths run through the reset synchronizers' test bypass, which the flow's timer leaves out
(``tools/layout_hook.tcl``, since removed) and the sign-off times. Behind the tree the reset pins' input delay refers
to the mean clock arrival (515 ps at SS), and that arrival stays in the path under ``set_max_delay
-ignore_clock_latency``. The constraints of the reset pins decide this, and they are left as they
are here.

The global route's repair
-------------------------

Release 1.2 turns this buffering off and gives each engine clock pin a buffer of its own at the
clock tree stage (``spine_recovery.rst``). The rest of this section tells why release 1.0 and 1.1
kept it.

``repair_design`` on the global routes reports, for the layouts of commit bb21c4a:

.. code-block:: text

   [INFO RSZ-9972] Found 12362 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 11377 buffers in 10777 nets.

Before it runs, no slew, capacitance or fanout limit of the constraints or the Liberty views is
broken on the global routes (``report_check_types -violators`` empty, 0 of each), so no limit asks
for these buffers. The stage was run without the repair (commit 280ac42): it inserted none, the
cluster came to 43,005 cells at route instead of about 55,500, and the flow read +36.6 ps of setup
at SS and +9.3 ps of hold at FF after routing (with the repair, on the layouts of commit 303b421:
+52.4 ps and +7.6 ps). But the same repair had been sharpening the clock nets into the engine pins:
without it their slew at SS rose from 42.5 to 86.1 ps at global route and was 67.7 ps after routing,
the north engines' pins came 22 ps after the south ones, and flat timing (run I of
``flat_timing.rst``) found the engine clock pins 215.9 to 273.1 ps after the cluster's pin at SS,
past the late edge of the budget's window (255 ps). A window 80 ps wide would have cost every port
group of the engine 30 ps of setup at SS in the engine's own timing (``reset`` from +58.4 to
+28.4 ps), because the reference pin of a port budget gets no reconvergence credit. The repair
therefore stays (commit da4ffdc), and its buffers serve the engines' clock window, not a slew or
load limit. Only after it, the stage checks every limit on the global routes, ``scan_en``'s tree
included, and stops if one is broken: with a 20 ps slew limit
(``tests/cases/ser_cluster.tight_slew.sdc``) it stopped with ``FLOW ERROR: 163801 slew,
capacitance or fanout limits broken on the global routes``.

Placed cells at route (``10_route``, commit 303b421, taps and the four engines or eight SRAMs not
counted), against the estimate of about 121,000 placed cells (26,000 for each engine and 17,000 for
the top):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - At synthesis
     - At route
     - Taps
   * - ``ser_engine``, each
     - 25,603
     - 30,786
     - 2,361
   * - ``ser_cluster`` spine
     - about 31,700
     - 55,540
     - 3,482
   * - Cluster-wide
     - about 134,100
     - 178,684
     - 12,926

The spine's planned size was corrected to about 31,000 cells at synthesis (``trial_synthesis.rst``).
At route the spine holds about 11,400 buffers from the global route's repair, and each engine about
5,200 cells more than at synthesis (scan, the clock tree, hold buffers and port buffers).

Not checked
-----------

Flat timing across both levels, the rest of the sign-off, DRC and LVS of the merged GDS, and the
static drop at the workload's power were not run here. The static drop has only the flow's estimate
in ``cluster_grid.rst``.
