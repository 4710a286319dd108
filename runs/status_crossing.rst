STATUS and CTRL crossings
=========================

The register block sent ``STATUS`` to ``hclk`` bit by bit and gave the core ``CTRL``'s queue
enables bit by bit. Both now cross as whole words, and the cluster is laid out again in both
grades around the engines of release 1.3, which are unchanged. This record also covers the exit
status of ``make signoff`` under the release bars, which the same change mends.

.. image:: ser_cluster_route_1_4.png
   :width: 480
   :alt: Routed cluster of release 1.4, 1.0625 GHz

.. image:: ser_cluster_route_g1125_1_4.png
   :width: 480
   :alt: Routed cluster of release 1.4, 1.125 GHz

.. image:: ser_cluster_route_g1125_1_5.png
   :width: 480
   :alt: Routed cluster of release 1.5, 1.125 GHz

The pictures are the routed clusters of commit 87a4ad0 at 1.0625 and 1.125 GHz, and that of
commit 8a7d220 at 1.125 GHz (release 1.5, section The 1.125 GHz grade's spine grid), whose
spine shows the added VSS straps as a denser set of thin vertical lines.
``ser_cluster_route_paths_1_4.txt``, ``ser_cluster_route_paths_g1125_1_4.txt`` and
``ser_cluster_route_paths_g1125_1_5.txt`` give the worst paths of their sign-off runs.

The cause
---------

Each of the 13 bits of ``status_core`` crossed to ``hclk`` through its own two-flop
synchronizer, and each of the four queue enables crossed to ``clk`` through its own. The
constraints bound every crossing path to one core period and say nothing of the skew between
bits, and a synchronizer's first flop can resolve a changing bit one cycle late. Where two bits
change at one edge, as a queue's pending and in-effect bits do when a pending re-enable takes
effect (0x22D, 0x02D, 0x00F in the core), ``STATUS`` could hold a mix for one ``hclk`` cycle, and
a read returned queue 1 both in effect and pending (0x2F) or neither (0x0D). A ``CTRL`` write that
changes several bits could likewise give the core an enable word that ``CTRL`` never held. The
cluster's sign-off configurations listed the status bits as static, which they are not, and the
sign-off's crossing check does not judge reconvergence.

The fix
-------

- ``STATUS`` crosses by a toggle request and acknowledge handshake of its own
  (``rtl/ser_regs.sv``). Each request, synchronized to ``clk``, captures ``status_core`` into
  ``status_snapshot`` and toggles the acknowledge; the acknowledge, synchronized to ``hclk``,
  copies the snapshot into ``status_bus`` and issues the next request. The snapshot is stable
  from its capture until the next request, so the copy is one word that the core had. The
  handshake runs in core reset too, so that bit 12 reads 1 then. ``hresetn`` clears the request
  and ``status_bus``, which reads 0 until the first snapshot after the reset.
- The core takes the synchronized enables only when two successive ``clk`` samples agree. A
  changing bit may settle one cycle late, so a mix lasts one sample, and ``CTRL`` writes are an
  ``hclk`` period (2,000 ps) apart, more than two ``clk`` periods (1,882 and 1,776 ps), so no two
  mixes follow each other.
- The crossing entries of ``signoff/ser_cluster.toml`` and ``signoff/ser_cluster_g1125.toml`` name
  the new request and acknowledge as synchronized sources and ``status_snapshot`` to
  ``status_bus`` as qualified data, with reasons that say so. The constraints' reason for the
  crossing bound names the new structure. *Balcony-SER interface*, Registers, gives the new lag.

The lag follows from the handshake. A request reaches the capture within five ``clk`` periods of
its ``hclk`` edge, counting a late settle and the one-period bound on the path, and the
acknowledge reaches the copy within four and a half ``hclk`` periods of the capture, so one round
takes at most 7 ``hclk`` periods at 941 ps. A read shows the snapshot of the round before, whose state is
at most about 11 ``hclk`` periods old at the last cycle before the next copy. The interface gives
12, as for the counters, and 8 for the first snapshot after ``hresetn``. The core takes a
``CTRL`` write within 6 ``clk`` periods of the end of its data phase, two more than before, but
may skip a write that another follows in the next ``hclk`` cycle (*Balcony-SER interface*,
Registers).

The test
--------

``make status-coherence`` (``tb/status.mk``, in CI) simulates the cluster's RTL with
``tb/ser_sync_late.sv`` in place of the synchronizer: a bit whose input changed within 1 ns
before a capture edge keeps its old value for that edge at random, never for two edges. The
testbench ``tb/ser_status_tb.sv`` re-enables queues with and without loans (engine 1, 2 or 3 lent,
two lent at once) and without (``CTRL`` 0xD, 0x6, 0x0 to 0xF), reading ``STATUS`` on every
``hclk`` cycle; writes ``CTRL`` back to back with several bits changing; and pulses ``rst_n``
while reading. Every read must be a state that the core had within 12 ``hclk`` periods before
it, with no queue both in effect and pending, or neither while its enable has been 1 for longer
than that; every enable word that the core takes must be one that ``CTRL`` held. It runs four
seeds at 941 ps and two at 888 ps, then once on the register block as it was
(``tests/cases/ser_regs_bitwise_crossings.patch``), which must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register block
     - ``make status-coherence``, six seeds
     - Seeds 10 to 29 at both clocks
   * - Bit by bit (before)
     - 6 of 6 fail, 394 to 426 failures each (131 to 155 ``STATUS`` reads, 262 to 286 enable
       samples)
     - 40 of 40 fail
   * - One word (after)
     - 6 of 6 pass, 3,341 to 3,540 reads and 11,114 to 11,704 enable samples each
     - 40 of 40 pass

The largest lag seen was 7.97 ``hclk`` periods for ``STATUS`` and 4.16 for the enables. With the
late settle turned off (``+sync_late_percent=0``), the old register block passes on three seeds,
so the failures come from the late settle alone. Failures of the old block, from the first run:

.. code-block:: text

   FAIL at 2411.092 ns: STATUS reads 0x0000000d: queue 1 is neither in effect nor pending, with its CTRL enable at 1 for 30.0 hclk periods
   FAIL at 1287.538 ns: STATUS reads 0x0000002f: queue 1 is both in effect and pending
   FAIL at 33.185 ns: the core takes queue enables 0xd, which CTRL did not hold in the last 12 hclk periods (CTRL 0x5)
   FAIL at 296.665 ns: STATUS reads 0x0000100d ... the core had 0x022d 0x122d 0x100f

The locked cluster testbench passes on the new RTL (sign-off ``bench``, 14 of 14 items).

What the test leaves out: no ``hresetn`` pulse in mid-run, so ``STATUS`` reading 0 until the
first snapshot is exercised only after the power-on reset; the state check accepts states up to
the first ``clk`` edge after the data phase, about one ``hclk`` period more than the interface
states; the late settle is a time window of 1 ns, not a model of metastability, so a single
transition shows a mix only at some seeds; and the messages are empty one-beat messages.

Layout
------

The engines are not touched: ``rtl/ser_regs.sv`` is in the cluster alone, and the engines' final
DEF and GDS rebuilt in this work are release 1.3's files byte for byte (1.0625 GHz: 168d9830 and
8c7f065e, ECO'd GDS 9031bfbd; 1.125 GHz: b50e2f75 and bf396bb6). Each grade's cluster is laid out
anew from synthesis. Synthesis gives 31,135 cells, 11,046 of them registers, at 941 ps; the spine
holds 24 more ``clk`` registers and 9 fewer ``hclk`` registers than before (10,490 and 556).

At 1.0625 GHz the first layout (commit 66fe390) routed with the flow's setup +32.6 ps at SS and
hold +8.3 ps at FF. Its first sign-off (``SIGNOFF_GRADES=g1062 SIGNOFF_RECORD=1 make signoff`` on
commit 6437811) passed the ECO'd engine (``SIGNOFF PASS ser_engine_eco1: 29 passed``) and failed
the cluster on ``slack`` besides the open ``ir``:

.. code-block:: text

   fail removal/shift/SS: -0.001714 ns (at least 0), rst_n to u_core_reset_sync.capture$_DFF_PN0_/RESETN; 1 of 4 endpoints miss
   fail removal/shift/TT: -0.006561 ns (at least 0), rst_n to u_core_reset_sync.capture$_DFF_PN0_/RESETN; 1 of 4 endpoints miss
   fail removal/shift/FF: -0.006331 ns (at least 0), rst_n to u_core_reset_sync.capture$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

In ``shift`` the resets come from the pins and are timed as ports. ``rst_n``'s input delay counts
from the register nearest the mean clock arrival (244.3 ps at FF), and the synchronizer's capture
flop sits on a leaf that the tree reaches at 283.6 ps, so ``rst_n`` with two buffers (67 ps)
arrived 6.3 ps before the flop's removal time. The 1.125 GHz grade had met the same miss (2.0 ps)
on its first layout and given ``rst_n`` the port's hold delay cell, as ``hresetn`` has it. The
cluster's settings now do so for both grades (``flow/ser_cluster/settings.tcl``,
``delayed_inputs``), and the stopped run's own checks were not used. The run had written its
figures to ``runs/signoff.csv`` in its checkout; they were not kept.

At 1.125 GHz the layout stopped twice at global route, with engine clock pins outside the
latency window.

- First, the clock tree stage's buffer in front of the engine rows aims the pins at the spine's
  arrival less the engines' internal latency and an allowance of 20 ps. The spine's own tree came
  out about 12 ps later than on layout E of release 1.3, so that buffer was added and put the
  pins at 218.9 ps against their target of 200 ps, and the root could not bring them back
  (215.3 ps). At global route the pins lay at up to 253.9 ps at SS, 267.1 ps with the route
  shift, against the window's late edge at 255 ps. The buffer now never aims the pins past their
  target (``flow/cluster_cts.tcl``), since the latency window binds the engine's boundary timing
  and the spine's lateness does not. The first 1.0625 GHz tree came out the same file byte for
  byte with and without this change. On its final layout (below) the rule without the cap would
  have aimed the pins at 205.4 ps against their 196.7 ps and added the buffer.
- Second, with the pins at 200.5 ps at the tree, the global route put them at 211.7 to 242.0 ps
  at SS, and release 1.1's route shift (7.1 and 13.2 ps at SS) took the late edge to 255.2 ps.
  Layout E of release 1.3, built again from commit 13bbbd7 in a build folder of its own up to
  global route, had its pins there at 211.3 to 241.5 ps at SS and 112.4 to 129.1 ps at FF, where
  flat timing of its routed layout found 210.2 to 246.1 and 124.3 to 147.6 ps. The grade's global
  route now adds that shift (``flow/ser_cluster/settings_g1125.tcl``,
  ``engine_pin_route_shift``: -1.1 and 4.6 ps at SS, 11.9 and 18.5 ps at FF).

With both, the grade's cluster routed with the flow's setup +33.6 ps at SS and hold +8.5 ps at FF.
Flat timing of it then found the pins at 216.6 to 249.7 ps at SS and 128.5 to 148.9 ps at FF,
inside the windows of 205 to 255 and 120 to 160 ps. That is 4.9 to 7.7 ps later at SS than its
global route, more than E's shift, so the late edge at SS keeps 5.3 ps. The spine's registers
are clocked 36 ps after the middle of the engines' internal latency, 16 ps past the allowance,
and cluster-wide skew is 50.5 ps at SS against 45.4 ps in release 1.3.

The final 1.0625 GHz layout (commit 87a4ad0, ``rst_n`` with its delay cell) routed with the flow's
setup +42.5 ps at SS and hold +7.8 ps at FF. Its tree puts the engine pins at 196.7 ps at SS
against the target of 192 ps, and the spine's registers 28.7 ps after the engines' middle. Flat
timing (``make flat-timing`` on the working build) found the pins at 209.9 to 241.7 ps at SS and
127.2 to 146.8 ps at FF, inside the windows of 205 to 255 and 125 to 160 ps, with setup +49.2 ps
at SS and hold +4.9 ps at FF in ``func`` and +5.9 ps at FF in ``shift``. The 1.125 GHz layout
came out the same files byte for byte with the new setting, which its settings already had.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3, both grades
     - 1.0625 GHz, 87a4ad0
     - 1.125 GHz, 87a4ad0
   * - Spine cells at route besides taps; hold buffers
     - 40,813; 2,761 and 42,082; 4,086
     - 40,218; 2,795
     - 41,597; 3,459
   * - Flow at finish: setup at SS, hold at FF (ps)
     - +26.7, +6.0 (1.0625 GHz)
     - +42.5, +7.8
     - +33.6, +8.5
   * - Flat timing ``func``: setup at SS, hold at FF (ps)
     - +41.3, +4.2 and +29.9, +6.9
     - +49.2, +4.9
     - +29.9, +5.4
   * - Flat timing ``shift``: hold at FF (ps)
     - +9.8 and +9.8
     - +5.9
     - +10.2
   * - Engine pins in flat timing at SS, FF (ps)
     - 215.2 to 249.2, 130.8 to 152.3 and 210.2 to 246.1, 124.3 to 147.6
     - 209.9 to 241.7, 127.2 to 146.8
     - 216.6 to 249.7, 128.5 to 148.9
   * - Spine's registers after the engines' middle at the tree (ps)
     - under 20 in both
     - 28.7
     - 36.3

Sign-off
--------

Each grade was signed off on the working build of commit 87a4ad0 with ``SIGNOFF_RECORD=1 make
signoff``, ``SIGNOFF_GRADES`` naming one grade each time and ``SIGNOFF_JOBS=10``, sign-off 1.6d.
The summaries:

.. code-block:: text

   info  g1062: engine GDS 9031bfbd641b6603f525828384e0fd83b23589801a8cab30b01c7f8e9151e5c6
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

.. code-block:: text

   info  g1125: engine GDS bf396bb620762f8ca87c8ab85ab7f3f631432fa83bcc35e2d38b09d32012bacd
   ok    ser_engine_g1125: SIGNOFF PASS ser_engine_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   open  ser_cluster_g1125: SIGNOFF OPEN ser_cluster_g1125 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat_timing_g1125
   ok    clock_targets_g1125
   FAIL  cluster_ir_g1125: fails (exit 2) and is not listed in signoff/pending, see build/checks/signoff_own_cluster_ir_g1125.log
   ok    spine_cells_g1125
   ok    floorplan_g1125
   ok    scan_shift_g1125
   ok    four_state_g1125
   signoff: FAIL, a check failed that signoff/pending does not list
   make: *** [Makefile:318: signoff] Error 1
   rc=2

The 1.125 GHz grade's ``make cluster-ir`` fails: the spine's cells drop 14.17 mV (2.02%) on
VSS at the landings against the 2% limit (11.48 mV, 1.64%, on VDD), where release 1.3 read
1.87%. The spine draws 26.7 mW there (25.75 mW in release 1.3), and the new layout's worst VSS
cells lie 0.17 mV over the limit. It is listed in ``signoff/pending`` as a miss of the design, not
of the tool, and is not mended: the spine's grid over those cells must be strengthened and the
grade signed off again. The run therefore ended ``signoff: FAIL`` before the key was listed, with
exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off figure
     - Release 1.3, 1.0625 / 1.125 GHz
     - 1.0625 GHz, 87a4ad0
     - 1.125 GHz, 87a4ad0
   * - Cluster setup at SS, hold (ps)
     - +32.0, +5.1 / +33.4, +7.5
     - +42.9, +8.0
     - +33.6, +7.9
   * - Cluster power, spine cell area
     - 291.43 mW, 6,888.1 um2 / 309.37 mW, 6,980.4 um2
     - 291.71 mW, 6,887.8 um2
     - 309.78 mW, 6,984.2 um2
   * - Drop at the engines' centre nodes, VDD and VSS
     - 2.97%, 2.23% / 3.14%, 2.36%
     - 2.97%, 2.23%
     - 3.14%, 2.36%
   * - ``make cluster-ir`` at the landings, VDD and VSS
     - 1.66%, 1.95% / 1.45%, 1.87%
     - 1.71%, 1.99%
     - 1.64%, 2.02% (fails)
   * - Insertion and skew at SS (ps)
     - 484.9, 30.8 / 488.5, 45.4
     - 493.9, 45.6
     - 500.1, 50.5
   * - DRC beyond stock; mutants, all and control
     - 0; 86.7%, 95% (1.0625 GHz)
     - 0; 86.7%, 95%
     - 0; 86.7%, 95%

The engines' runs gave release 1.3's figures. At 1.0625 GHz ``make cluster-ir`` reads 13.92 mV on
VSS, 0.08 mV under the limit. The spine draws 24.8 mW there (24.20 mW in release 1.3), and its
worst VSS cells stand under the northern bump rows, as the record *Cluster IR drop at the engine
landings* describes. The mutant draw of the cluster has a new survivor, ``test_mode_n`` stuck at 1
in the core reset synchronizer's bypass, which the cluster bench cannot show (record
*Verification*, Survivors).

The 1.125 GHz grade's spine grid
--------------------------------

The 1.125 GHz grade's ``make cluster-ir`` failure lay in the spine's grid: the worst cells stood
on one VSS rail in the north margin, 30 um beyond the last row of VSS bumps, and the drop there
was the spine's own. The record *Cluster IR drop at the engine landings* (section The 1.125 GHz
grade's north margin) gives the probes. Commit 8a7d220 adds a VSS strap on M5 midway between the
spine's supply pairs, every 5.4 um, in that grade's core grid alone, through a new setting of the
grid script (``single_net_straps``); the 1.0625 GHz grade's setting is empty and its layout came
out byte for byte as before.

``make GRADE=g1125 cluster_final`` laid the grade's cluster out again from the floorplan
(05:32 to 05:38 on 2026-12-23, with the engine of release 1.3 unchanged), with no violation after
detailed routing and no antenna violation. The flow's own extraction gave setup +36.3 ps and hold
+30.2 ps at SS, hold +8.9 ps at FF; the clock tree stage put the spine's registers 30.3 ps after
the engines' middle (36.3 ps on the layout of 87a4ad0) and the engine pins inside the window at
global route.

It was signed off with ``SIGNOFF_GRADES=g1125 SIGNOFF_RECORD=1 SIGNOFF_JOBS=10 make signoff`` on a
clean clone of commit d252705 (the grid of 8a7d220 and the probe target, which changes the IR
script only by an option the check does not use) with ``build`` linked to the working build,
from 07:47 on 2026-12-23, sign-off 1.6d:

.. code-block:: text

   info  g1125: engine GDS bf396bb620762f8ca87c8ab85ab7f3f631432fa83bcc35e2d38b09d32012bacd
   ok    ser_engine_g1125: SIGNOFF PASS ser_engine_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   open  ser_cluster_g1125: SIGNOFF OPEN ser_cluster_g1125 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat_timing_g1125
   ok    clock_targets_g1125
   ok    cluster_ir_g1125
   ok    spine_cells_g1125
   ok    floorplan_g1125
   ok    scan_shift_g1125
   ok    four_state_g1125
   signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending
   make signoff exit status 0 after 6658 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, 1.125 GHz
     - 87a4ad0 (release 1.4)
     - 8a7d220 (release 1.5)
   * - Cluster setup at SS, hold (ps)
     - +33.6, +7.9
     - +38.8, +8.1
   * - Cluster power, spine cell area
     - 309.78 mW, 6,984.2 um2
     - 309.41 mW, 6,954.6 um2
   * - Drop at the engines' centre nodes, VDD and VSS; worst spine cell there
     - 3.14%, 2.36%; 1.11%, 1.44%
     - 3.14%, 2.36%; 1.11%, 1.45%
   * - ``make cluster-ir`` at the landings, VDD and VSS
     - 1.64%, 2.02% (fails)
     - 1.51%, 1.58% (10.58 and 11.03 mV)
   * - Flat ``func`` setup at SS, hold at FF; ``shift`` hold at FF (ps)
     - +29.9, +5.4; +10.2
     - +29.9, +6.5; +9.5
   * - Engine pins in flat timing at SS, FF (ps)
     - 216.6 to 249.7, 128.5 to 148.9
     - 215.3 to 249.0, 127.9 to 148.9
   * - Insertion and skew at SS (ps)
     - 500.1, 50.5
     - 496.2, 47.6
   * - Spine cells at route
     - 41,597
     - 41,333, 3,961 of them hold buffers
   * - DRC beyond stock (stock markers in 166 windows); mutants, all and control
     - 0 (274,466); 86.7%, 95%
     - 0 (290,202); 86.7%, 95%

The run ended at 09:38. ``make cluster-ir`` now passes with 2.97 mV to spare on VSS; the spine
drew 25.7 mW in it (26.7 mW on the layout of 87a4ad0), and each own check rejected its bad inputs
(the IR check the engines at ten times their power, 13.89% on VSS). The worst setup path of the
cluster's sign-off runs from ``egr_ready[2]`` to an engine record's count in ``ser_order``
(``ser_cluster_route_paths_g1125_1_5.txt``). The pending list's ``cluster_ir_g1125`` row is
removed, and the IR ``tool:`` row gives this run's figures. The hand-off of the grade's views is
in the record *Hand-off views*, Run of release 1.5.

The release bars
----------------

Under ``SIGNOFF_RELEASE=1``, ``scripts/signoff.sh`` printed ``signoff: FAIL under the release
bars`` and exited with 0, and it counted a failing own check that ``signoff/pending`` lists as
open, so such a run ended ``OPEN``, also with 0. Under the release bars a failing own check is now
a failure whether listed or not, and the script exits with 1 on any failure or open item.

The first run under the release bars after the change was ``SIGNOFF_GRADES=g1062 SIGNOFF_RELEASE=1
SIGNOFF_JOBS=10 make signoff`` on a clean clone of commit 8a7d220 with ``build`` linked to the
working build, from 05:34 to 07:47 on 2026-12-23, sign-off 1.6d. That commit changes only the
1.125 GHz grade's grid; the 1.0625 GHz cluster was laid out again because the grid script's text
changed, and came out byte for byte as before (GDS b8b5474a, as in release 1.4's hand-off). The
summary and the exit status:

.. code-block:: text

   info  g1062: engine GDS 9031bfbd641b6603f525828384e0fd83b23589801a8cab30b01c7f8e9151e5c6
   ok    ser_engine_eco1: SIGNOFF PASS ser_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  ser_cluster: SIGNOFF FAIL ser_cluster (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults (exit 1), under the release bars
   ok    flat_timing
   ok    clock_targets
   ok    cluster_ir
   ok    spine_cells
   ok    floorplan
   ok    scan_shift
   ok    four_state
   signoff: FAIL under the release bars, which admit no open item; the design is not released
   make: *** [Makefile:318: signoff] Error 1
   make signoff exit status 2

``scripts/signoff.sh`` exited with 1 and ``make`` with 2. Under the release bars the sign-off
command runs its ``record`` check too, which compares the figures with ``runs/signoff.csv``: it
passed at both levels (17 items at the engine, 19 at the cluster). The IR check, open as a ``tool:`` row
in ordinary runs, is a failure under these bars. Every figure equalled release 1.4's run: cluster
setup +42.9 ps, hold +8.0 ps, 291.71 mW, 2.97% at the engine nodes; flat ``func`` +49.2 ps and
+4.9 ps, ``make cluster-ir`` 1.71% and 1.99% at the landings. The 1.125 GHz grade was not run
under the release bars.

Not run
-------

- A clean checkout of commit 87a4ad0 with an empty build folder was not built. The working build
  was started empty on this machine, and every stage was rebuilt from the committed files as they
  changed.
- No run under the release bars (above).
- The second DRC draw (``--seed 2``) and the record analyses of release 1.2 (buffer classes,
  parallel runs, spine power) were not run on the new layouts. 662 of each cluster's 828 DRC
  windows were not drawn.
- No check measures crosstalk or electromigration.
