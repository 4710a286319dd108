=======================
Balcony-SER integration
=======================

The Balcony-SER cluster (``ser_cluster``) serializes Protocol Buffers messages for one 800 Gb/s
port of the RPC offload chip, so the chip holds two of them. It is a hard block of
359.694 x 224.1 um in ASAP7. Four engine partitions (``ser_engine``) stand two on each side of a
spine, the core runs on ``clk`` at 1.0625 GHz (941 ps) and the AHB-Lite registers on ``hclk`` at
500 MHz. The block takes its supplies only from micro-bumps over its M9 straps. The ports, the
registers and the op format are given in *Balcony-SER interface* and *Balcony-SER specification*.
Sizes and pin places below are those of the final layouts of commit dcdcc65, which release 1.0
rebuilt from a clean checkout with the same engine GDS and cluster DEF. Release 1.1 is release 1.0
with metal-only ECO 1, which changes only the engine's SRAM supply vias (section Changes in
release 1.1). Release 1.2 keeps that engine and lays the cluster out again inside the same
outline and pins (section Changes in release 1.2). Every measured figure names the run that made
it.


Outline and pins
================

The die's origin is its southwest corner. The cluster routes signals on M2 to M7 and its
supplies on M1 to M9, and its M8 and M9 straps cover the whole die, so you route no wire over
it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - Die
     - 359.694 x 224.1 um (80,607 um2), aspect ratio 1.605
   * - Core margin
     - 0.54 um on every edge
   * - Engines
     - Four of 137.268 x 95.58 um, each with a halo of 1.08 um (section Engine abstract and
       placements)
   * - Spine
     - x = 137.808 to 221.886 um (84.078 um)
   * - Channel between the engines of each side
     - y = 109.02 to 119.808 um (10.788 um)
   * - South margin, with the clock trunk at y = 7.02 um
     - y = 0 to 13.44 um
   * - North margin
     - y = 215.388 to 224.1 um (8.712 um)

Every signal pin is on one of three edges. The pins of a group stand in the order listed, from the
west on the north and south edges and from the south on the west edge, and each bus is in bit
order. The AHB-Lite ports follow ``hresetn`` in the order of their names.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 9 9 25

   * - Group
     - Ports
     - Pins
     - Edge
     - Layers
     - Place along the edge (um)
   * - Ingress
     - ``ing_valid``, ``ing_ready``, ``ing_last``, ``ing_data``
     - 1,548
     - North
     - M5, M7
     - x = 135.568 to 224.144
   * - Egress
     - ``egr_valid``, ``egr_ready``, ``egr_last``, ``egr_error``, ``egr_bytes``, ``egr_data``
     - 1,064
     - South
     - M5, M7
     - x = 138.828 to 220.816
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 44
     - South
     - M5, M7
     - x = 3.6 to 43.152
   * - Fabric
     - ``hclk``, ``hresetn``, ``ahb_*``
     - 96
     - West
     - M4, M6
     - y = 110.028 to 118.8
   * - Clock and reset
     - ``clk``, ``rst_n``
     - 2
     - West
     - M6
     - y = 4.496 (``clk``) and 8.848 (``rst_n``)
   * - Supplies
     - ``VDD``, ``VSS``
     - 36, 35
     - Over the die
     - M9
     - Section Power

Each pin is 0.3 um deep from the die edge and as wide as its layer's minimum wire (24 nm on M4
and M5, 32 nm on M6 and M7). Pins on one layer stand at least two tracks apart. Take the exact
place of every pin from the cluster's LEF in the hand-off (section Hand-off views).

You route the following to the cluster:

* Each ingress queue's data, valid and last to the north edge over the spine, and ``ing_ready``
  back. Queue q's beat is ``ing_data[384*q +: 384]``, so queue 0 lies at the west end. The
  ingress pins reach 2.3 um beyond the spine over each northern engine, on M7 only.
* The four egress ports from the south edge over the spine. Drive each ``egr_ready`` from a flop
  in your receiver, as the interface asks.
* The AHB-Lite slave with ``hclk`` and ``hresetn`` at the mouth of the channel between the western
  engines. The cluster reads no bit of ``ahb_burst``, ``ahb_prot``, ``ahb_mastlock``,
  ``ahb_addr[1:0]``, ``ahb_trans[0]`` and ``ahb_wdata[31:4]``.
* ``clk`` and ``rst_n`` at the southwest corner (section Clock).
* The test ports at the southwest end of the south edge (section Scan).
* VDD and VSS micro-bumps at the places of section Power.

Port budgets
------------

Each budget is your share of the period outside the cluster. For an input it is the delay from
the reference edge to the pin, and for an output the delay from the pin to your register,
setup included. Both count from the mean clock arrival at the cluster's registers. Setup is
timed at SS and hold at SS and FF, with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty. The
minimum of 0 puts the hold check at the same arrival, so your inputs must not change before the
cluster's registers see the edge.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Ports
     - Dir
     - Clock
     - Maximum (ps)
     - Minimum (ps)
   * - ``ing_valid``, ``ing_last``, ``ing_data``
     - in
     - ``clk``
     - 376
     - 0
   * - ``ing_ready``
     - out
     - ``clk``
     - 470
     - 0
   * - ``egr_valid``, ``egr_last``, ``egr_error``, ``egr_bytes``, ``egr_data``
     - out
     - ``clk``
     - 470
     - 0
   * - ``egr_ready``
     - in
     - ``clk``
     - 376
     - 0
   * - ``ahb_*`` inputs
     - in
     - ``hclk``
     - 900
     - 0
   * - ``ahb_readyout``, ``ahb_rdata``, ``ahb_resp``
     - out
     - ``hclk``
     - 900
     - 0
   * - ``scan_in``, ``scan_out`` in ``func``
     - both
     - the chain's
     - not checked
     - 0
   * - Every port in ``shift``
     - both
     - the logic's
     - 4,000
     - 0

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.
Give each port no weaker a driver and no larger a load, or time the ports in your chip with the
cluster's netlist and parasitics. The resets have budgets of their own (section Resets).


Clock
=====

``clk`` enters on M6 at the west edge, 4.5 um above the southwest corner, so you bring it from the
chip's clock generator to that corner. From the pin the cluster drives its own trunk along the
middle of the south margin to the spine's axis and up the axis to the root between the engine
rows, 289.6 um with three buffers, routed on M6 and M7 at three times the minimum width. From the
root an H feeds four buffers (``BUFx4f``), one in the spine beside each engine clock pin, and
the spine's registers hang behind a delay line that brings them to the middle of the engines'
internal latency after the engine pins where their own tree is earlier. On release 1.4's layouts
that tree reaches them 29 ps after that middle at 1.0625 GHz.
*Balcony-SER specification*, section Floorplan, derives the trunk and its budgets.

The table gives the insertion delay from the cluster's ``clk`` pin with the derates taken out
(``make clock-targets`` in ``make signoff`` on commit 87a4ad0, release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - Cluster pin to the latest register
     - 493.9
     - 277.9
     - 595
   * - Cluster pin to the spine's registers
     - 472.7 to 493.9
     - 256.9 to 277.9
     -
   * - Cluster pin to the engine clock pins
     - 229.1 to 230.2
     - 138.7 to 139.8
     - 245
   * - Engine clock pin to its registers, at most
     - 243.1
     - 129.1
     - 350
   * - Cluster pin to every register, 38,626 of them
     - 448.4 to 493.9
     - 250.9 to 277.9
     -
   * - Skew over those registers
     - 45.6
     - 27.1
     - 100

Flat timing counts the engine clock pins with 5% OCV. In ``make signoff`` on 87a4ad0 it found
them at 209.9 to 241.7 ps at SS and 127.2 to 146.8 ps at FF, inside the windows of budget
revision 2 (section Engine budget).

Every port budget counts from the mean clock arrival at the cluster's registers, so you clock the
chip's registers at the cluster's ports at about that arrival, which lies within the spine's range
above. Launch your inputs late enough that they change after the cluster's registers see the edge,
and capture its outputs within your share after it. The chip's two clusters are the same layout,
so their arrivals after the pin are the same as far as these figures go. No latency window
between your tree and the cluster pin, or between the two clusters' pins, is specified. Balance
against the figures above.

``hclk`` enters in the channel's mouth on the west edge (y = 110.028 um, M4) and has a small tree
of its own in the spine. Its insertion is not measured by ``make clock-targets``.


Resets
======

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer
in their own domain. Release each in step with its clock, as the interface asks. The constraints
count ``rst_n`` from the source edge of ``clk``, without the clock tree, and bound its paths to
every register, port gate and synchronizer clear pin at two ``clk`` periods (1,882 ps).
``hresetn`` is bounded at one ``hclk`` period (2,000 ps) in the same way. Both bounds assume that
the reset changes at its pin with the clock's edge there (an input delay of 0). In ``func``
neither reset is checked for hold. Each engine takes a registered copy of the synchronized core
reset on its own ``rst_n``. Both clocks must run while either reset is asserted.

In ``shift`` both resets come straight from the pins and are timed like every other port (section
Scan), hold included. ``hresetn`` has a delay cell (``HB4xp67_ASAP7_75t_R``) as its port buffer,
which meets its removal check at the bus reset synchronizer.

A reset of one domain leaves the other running. The ports then behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - ``ing_ready``
     - Low at once. Every port is closed within two ``clk`` periods of ``rst_n`` falling, and a
       beat taken before then is discarded with the rest of the core's state.
     - The core keeps running, but ``CTRL`` returns to 0xF, so every queue is enabled, subject to
       the pending re-enable rule, and its ``ing_ready`` follows
   * - ``egr_*``
     - ``egr_valid`` low at once. A message already partly sent is discarded.
     - Unchanged
   * - AHB-Lite
     - Keeps working. ``CTRL`` keeps its value, ``STATUS`` bit 12 reads 1 and the counters return
       the last snapshot taken before the reset. The core clears its counters.
     - ``ahb_readyout`` is held 0 for an access during the reset, which is performed once the reset
       ends. ``CTRL`` returns to 0xF. The counters keep counting, and reads of them and of
       ``STATUS`` return 0 until the next snapshot.

A beat or an access in the first cycle after either reset ends is handled normally. Once both
resets have ended and the core has taken ``CTRL``'s reset value, ``STATUS`` reads 0x0000_000F
after its lag (*Balcony-SER interface*, Registers). Hold
``ahb_ready`` at 1 during the power-on reset, because the address phase is sampled by registers
without reset. With ``test_mode`` at 1 both synchronizers are bypassed, and the resets come
straight from the pins.


Scan
====

Scan is inserted in the layout and is not in the RTL, whose scan outputs are 0. The cluster has
21 chains, one for each bit of ``scan_in`` and ``scan_out``, and no chain mixes clocks or ends on
the first stage of a synchronizer. Engine e takes bits ``5 + 4e`` to ``8 + 4e``. Each chain's
flops were counted by ``make scan-shift``, which flushed every chain from the cluster's pins at
both levels (record *Verification runs*, section Own checks).

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 28 20

   * - Bits
     - Part
     - Clock
     - Flops per chain
     - Polarity
   * - 0 to 3
     - Spine
     - ``clk``
     - 2,616
     - not inverting
   * - 4
     - Spine
     - ``hclk``
     - 563
     - inverting
   * - 5 to 8
     - ``u_engine_nw`` (e = 0)
     - ``clk``
     - 1,759, 1,759, 1,759, 1,757
     - inverting
   * - 9 to 12
     - ``u_engine_sw`` (e = 1)
     - ``clk``
     - as above
     - inverting
   * - 13 to 16
     - ``u_engine_ne`` (e = 2)
     - ``clk``
     - as above
     - inverting
   * - 17 to 20
     - ``u_engine_se`` (e = 3)
     - ``clk``
     - as above
     - inverting

In ``shift`` you hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 10 ns. Every
clock gate is then open, every scan flop takes its scan input and the resets come from the pins.
The tester drives and samples every port 4.0 ns from the shift edge of the clock of the logic
behind it. That is ``hclk`` for the AHB-Lite ports, ``hresetn``, ``scan_in[4]`` and
``scan_out[4]``, and ``clk`` for every other port. The shift constraints are
``constraints/ser_cluster.shift.sdc``. In ``func`` you hold ``scan_en`` and ``test_mode`` at 0,
and the scan ports are timed for hold only, against their chain's clock.


Power
=====

VDD and VSS micro-bumps each stand on a 50 um square grid, the two grids 25 um apart in x and y.
Together they form a checkerboard at 25 um, centred on the die with VDD at the corners. Each pad
is 16 um square. Place a bump of the right net at each place below, because every IR figure of
the cluster is fed there.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 35
     - 17.347 to 317.347, every 50
     - 12.05 to 212.05, every 50
   * - VSS
     - 28
     - 42.347 to 342.347, every 50
     - 37.05 to 187.05, every 50

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 20 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
     - Use
   * - M9
     - north
     - 2.4
     - 10, VSS 5 from VDD
     - The supply pins (VDD at x = 7.347 + 10k, VSS at x = 12.347 + 10k). One strap of its own
       net runs under the centre of each bump, which feeds it at eight points 2 um apart.
   * - M8
     - east
     - 1.6
     - 5.4, from the bump rows
     - Carries the current sideways to the east and west edges, up to 42 um from a bump column
       of the same net
   * - M7
     - north
     - 0.544
     - 10
     - Spine straps, and the landings on each engine's M6 supply pins, VDD and VSS alternating
       every 5 um and centred on the engine (252 VDD and 234 VSS vias per engine)
   * - M1 to M6
     -
     -
     -
     - Rails and M5 and M6 straps in the spine, the channels and the margins, and inside the
       engines

The static drop may be 3% of the supply on each rail, and the levels share it because their drops
add. The cluster takes 2% from the bumps to the engines' M7 landings, and the engine takes 1% from
its landings to its cells, since the engine's own check is fed at the landing points. Drops are
given against the typical supply of 0.7 V. Any drop ahead of the bumps is the chip's.

Every power and drop figure below counts each SRAM (``fakeregfile_128x64``) at its kit view's own
power on the workload, 5.85 mW, where the specification assumes 1.5 mW, so the figures lie above
what the specification's assumption gives. ``make cluster-ir`` also reports the cluster's drop
with the SRAMs at 1.5 mW.

The figures are those of release 1.4's layouts at 1.0625 GHz, from ``make signoff`` on commit
87a4ad0 and from ``make cluster-ir`` in the same run.

.. list-table::
   :header-rows: 1
   :widths: 27 25 8 40

   * - Figure
     - Value
     - Limit
     - Run
   * - Engine power at TT on the workload
     - 66.81 mW, of which the eight SRAMs 46.82 mW
     -
     - ECO'd engine's sign-off (``make signoff`` on commit 87a4ad0), as since release 1.1
   * - Engine drop, worst net
     - 0.725% (5.075 mV)
     - 1%
     - The same run, fed at the landings
   * - Cluster power at TT on the workload
     - 291.7 mW, the spine 24.8 mW of it
     -
     - Cluster sign-off (``make signoff`` on commit 87a4ad0)
   * - Cluster drop in the sign-off's model, VDD
     - 2.97% (20.8 mV at ``u_engine_ne``)
     - 2%
     - The same run, each engine's current at one node at its centre (section What is open)
   * - Cluster drop in the sign-off's model, VSS
     - 2.23% (15.6 mV at ``u_engine_nw``)
     - 2%
     - The same run; no spine cell drops more than 1.00% (VDD) or 1.34% (VSS)
   * - Cluster drop to the landings, VDD, spine cells and engine sinks
     - 1.71% (12.00 mV), 1.37% (9.58 mV)
     - 2%
     - ``make cluster-ir`` in the same ``make signoff``, each engine's current spread over its
       landings and the spine's power from the cluster's sign-off run
   * - Cluster drop to the landings, VSS, spine cells and engine sinks
     - 1.99% (13.92 mV), 1.32% (9.21 mV)
     - 2%
     - The same run
   * - The same with the SRAMs at 1.5 mW, spine cells and engine sinks
     - VDD 1.67%, 0.66%. VSS 1.91%, 0.64%.
     - 2%
     - The same run, for comparison

The spine's worst VSS cells stand 37 um from the nearest row of VSS bumps, at the die's north and
south edges, and their current runs along M9 to it. With 1.6 um M9 straps they dropped 2.04% on
earlier layouts (commit bb21c4a), so the final layouts widen the straps to 2.4 um; the margin that
is left on VSS is small (0.08 mV in release 1.4). At 1.125 GHz the spine draws more, and its grid
has M7 straps every 5 um for each net and one more VSS strap on M5 between each pair of M5
straps, which leaves 1.58% on VSS there (section Speed grades). The record *Cluster IR drop at the
engine landings* gives the models, the probes of the grid and why ``make cluster-ir`` stands in
for the sign-off's check.

Engine abstract and placements
==============================

One abstract serves all four engines. It is the engine's LEF (``CLASS BLOCK``,
137.268 x 95.58 um), one Liberty view for each corner (slow, typical and fast) and the engine's
GDS, which the stream merges into every instance of the cluster's GDS, with each kit cell that
both GDS files hold kept once. The Liberty views give the
engine's internal clock latency as the clock pin's clock tree path arcs. Every signal pin is on
the engine's east edge on M4 and M6, the ingress port above ``clk`` (47.888 um above the origin)
and the egress port, ``rst_n``, the events and the scan ports below it. The supply pins are the
engine's M6 straps. The engine routes on M2 to M6, and the cluster routes over it on M7 alone and
places no cell on it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 28 20

   * - Instance
     - Index
     - Origin in DEF (um)
     - Orientation
     - Pins face
   * - ``u_engine_nw``
     - 0
     - (0.54, 119.808)
     - ``N``
     - east
   * - ``u_engine_sw``
     - 1
     - (0.54, 13.44)
     - ``N``
     - east
   * - ``u_engine_ne``
     - 2
     - (221.886, 119.808)
     - ``FN``, mirrored about the y axis (``MY``)
     - west
   * - ``u_engine_se``
     - 3
     - (221.886, 13.44)
     - ``FN``, as above
     - west

The DEF origin is the lower left corner of the placed outline. The east engines are mirrored so
that their pins face the spine, and mirroring keeps every pin at its height, so the clock pins
stand at y = 61.328 um (south row) and 167.696 um (north row) on both sides. The M7 landings are
centred on the engine, so they fall at the same places in every instance's own coordinates. Each
engine stands on a multiple of 0.192 um, where its M4 and M6 tracks meet the cluster's.


Engine budget
=============

The engine is signed off alone against a budget at its clock pin and ports, which stands for the
spine around it. The clock window is a source latency at ``clk``. A port's maximum is the share
outside the engine, and its minimum the earliest change, both counted from the mean clock arrival
at the engine's registers. Flat timing then checks each placed engine against the engine alone.

Revision 1 (``constraints/ser_engine.budget1.sdc`` and ``ser_engine.budget1.shift.sdc``) was set
from the plan and took its earliest arrivals from the first flat timing (run E). Its record,
*Engine budget against the first flat timing*, asked revision 2 for a clock window per corner,
since the engine pins were reached below the window at FF, and for a new ``out_ready`` budget in
``shift``. Revision 2 (``constraints/ser_engine.budget2.sdc``, ``ser_engine.budget2.shift.sdc``
and ``ser_engine.budget2.latency.sdc``) takes its figures from flat timing of both levels on the
layouts of commit 8118827 (run H), and it is the one that the engine's constraints read. Revision
1 stays beside it. Each port entry gives the maximum and then the minimum.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Item
     - Revision 1
     - Revision 2
     - Why revision 2 differs
   * - Clock window at ``clk``
     - 195 to 245 ps at every corner
     - 205 to 255 ps at SS, 125 to 160 ps at FF; the SS window at TT and in a session of several
       corners
     - The engine pins were reached 213.5 to 248.6 ps after the cluster pin at SS and 132.0 to
       154.4 ps at FF with 5% OCV (run H). Each window leaves about 8 ps at either edge.
   * - ``in_valid``, ``in_last``, ``in_data``
     - 470, 50 ps
     - 470, 75 ps
     - Seen at 158.6 to 287.9 ps at SS, and no sooner than 102.5 ps at FF (run H)
   * - ``out_valid``, ``out_last``, ``out_error``, ``out_bytes``, ``out_data``
     - 470, 0 ps
     - 470, -20 ps (held 20 ps past the edge)
     - The receive registers of the south engines stand at the late end of the spine's tree, and
       the egress hold of ``u_engine_sw`` at SS fell 6.5 ps short of revision 1 (run H)
   * - ``out_ready``
     - 470, 50 ps
     - 470, 75 ps
     - Seen no later than 400.8 ps at SS and no sooner than 137.4 ps at FF (run H)
   * - ``rst_n``
     - 250, 50 ps
     - 250, 75 ps
     - Seen no later than 161.9 ps at SS and no sooner than 104.8 ps at FF (run H)
   * - ``out_ready`` in ``shift``
     - 4,700 ps
     - 5,400 ps
     - The cluster's ``rst_n`` pin reaches it through the synchronizer's bypass and the core's
       reset tree, which each layout builds anew. It was seen at up to 4,995 ps at SS (run G), and
       it moved by about 400 ps between runs F, G and H.
   * - Earliest arrivals and egress hold in ``shift``
     - 50 ps, 0 ps
     - 75 ps, -20 ps
     - As in ``func``

In both revisions ``in_ready`` and the events take 470 ps and 0 ps, the scan ports 470 ps and 0 ps
in ``func`` with setup not checked, every port 4,000 ps in ``shift``, and ``scan_in``,
``scan_out`` and ``rst_n`` 4,700 ps in ``shift``.

The engine's eighth sign-off run (``make signoff`` on commit dcdcc65) passes against revision 2,
with +47.0 ps of setup at SS and +7.5 ps of hold (at SS; +7.8 ps at FF). Flat timing of run J, on the same
layouts, was judged against revision 2 and meets setup and hold in both modes. Every port group
of every engine instance has more slack in the flat design than in the engine alone, and every
engine clock pin lies inside the window of its corner.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - +49.2
     - +11.1
     - +274.0
     - +3.6
   * - ``shift``
     - +999.2
     - +9.5
     - +1,499.8
     - +3.3


Hand-off views
==============

``make handoff`` collects the views of both levels into ``build/handoff/`` from the finished
layouts and the flat timing reports, and lists every file with its sha256 and the commit in
``build/handoff/MANIFEST``. It routes no level again. It stops if a view is missing or empty, or
if the flat timing reports are older than the netlists, parasitics or constraints that they time,
so ``make flat-timing`` must run first. The cluster has no timing view of its own. To time it in
your chip, either link the cluster's netlist with the engine's netlist for each instance and read
the engine's parasitics once for each instance, as ``make flat-timing`` does, or time the cluster
through the engine's Liberty view of the corner, as the cluster's sign-off and
``make handoff-readback`` do.

The views of release 1.1 were written from release 1.0's layouts with ECO 1 applied, as ``make
signoff`` left them on a clean checkout of commit ef31e18 (record *Metal-only ECO 1*). The
manifest names the commit at which ``make handoff`` ran and lists 61 files, as the record
*Hand-off views* gives them with their checksums.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Folder or file
     - Views
   * - ``build/handoff/ser_engine/``
     - GDS, LEF, Liberty (slow, typical and fast), the final netlist, SPEF for each corner, and
       the engine's SDC for ``func`` and ``shift`` with budget revision 2 and revision 1 beside it
   * - ``build/handoff/ser_cluster/``
     - GDS with the four engines merged, LEF, the final netlist, SPEF for each corner, and SDC
       for each mode (``func`` and ``shift``)
   * - ``build/handoff/*/constraints/resolved/``
     - Each level's SDC for each mode and corner (``LEVEL.MODE.CORNER.sdc``), written out from
       the final layout with every command resolved; they source nothing
   * - ``build/handoff/flat/``
     - Flat timing in ``func`` and ``shift`` at SS and FF: each session's report, its
       ``budget.tsv`` and a boundary report for each engine instance
   * - ``build/handoff/README``
     - Notes on the views and the verdict of every flat timing session
   * - ``build/handoff/MANIFEST``
     - The sha256 of every file and the commit they were built from

Check that ``MANIFEST`` names the commit that you took. The three SPEF files of a level hold one
extraction (section What is open). The SDC files beside ``resolved/`` are the project's own: they
take every port budget against the mean clock arrival of the layout through
``/opt/signoff/sdc.tcl``, the sign-off's helper, which is not handed off. If you lack it, read the
files of ``resolved/`` instead. They hold the same budgets with the helper's choice written out: the
reference pin of each port delay is a register clock pin of the cluster (or of the engine) whose
clock arrival lies at the mean at that corner, so take the file of the corner that you time. With
them the cluster's slack is the same as with the project's SDC, to 0.1 ps, in every session of
``make handoff-readback`` (record *Hand-off views*).

``make handoff-readback`` reads the views back from ``build/handoff/`` alone. It checks the
manifest, that each level's LEF, netlist and (for the engine) every Liberty view have the same
ports, that the fast Liberty view is a fast-corner view (every clock-to-output arc fast < typical
< slow), that each GDS has one top cell whose die is the LEF's size and whose cells are the kit's
own layouts shape for shape, that the cluster's GDS holds the engine's GDS four times with the
two eastern copies mirrored, and it times the cluster through the engine's Liberty view with the
cluster's SPEF and both sets of constraints, in both modes at SS, TT and FF. It rejects an engine
LEF of another size, the slow Liberty view handed off as the fast one, and half of the cluster's
SPEF.

The layouts and checks that the views are taken from are built by these commands:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it builds
   * - ``make signoff``
     - Both levels to GDS as release 1.0 built them, the engine first so that the cluster merges
       its GDS, then ECO 1 on them, then the whole sign-off of the ECO'd engine and of the ECO'd
       cluster
   * - ``make eco1``
     - Metal-only ECO 1: the ECO'd engine's database, DEF, netlist, parasitics, GDS and views, and
       the cluster's GDS around it
   * - ``make final``
     - The engine's clock tree, routing, fill, GDS, LEF and Liberty views
   * - ``make cluster_final``
     - The cluster's clock tree, routing, fill and GDS with the engines merged
   * - ``make flat-timing``
     - Flat timing across both levels, with each engine instance's boundary against the engine
       alone and each engine clock pin against the budget's window
   * - ``make clock-targets``
     - Insertion delay and skew from the cluster's ``clk`` pin
   * - ``make cluster-ir``
     - The cluster's static drop with each engine's current spread over its landings, and again
       with the SRAMs at 1.5 mW
   * - ``make handoff``
     - The views above, with the manifest
   * - ``make handoff-readback``
     - Reads the views back as described above


Changes in release 1.1
======================

Release 1.1 (commit 885c579, its sign-off run on ef31e18) is release 1.0 (commit cc7022e) with
metal-only ECO 1 (record *Metal-only ECO 1*). In release 1.0 the engine's SRAM grid landed each M5 strap on each M4
supply rail of the SRAMs with a via whose M4 pad, 216 x 96 nm, broke DRC rule M4.W.3 wherever the
SRAM's own layout is absent, as it is in the cluster's GDS: 1,198 markers in the windows that the
cluster's sign-off drew. ECO 1 gives those 1,980 vias a 216 x 72 nm pad with one cut at the same
places, and the cluster's stream merges the ECO'd engine GDS into all four instances. No cell,
signal wire or pin moved, and the engine's static drop went from 5.074 to 5.075 mV.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Between 1.0 and 1.1
   * - Engine GDS
     - Changed: the SRAM supply vias (sha256 8c7f065e... to 9031bfbd...)
   * - Cluster GDS
     - Changed: the four engines' copies of those vias (2c5263c9... to 7d5a3051...)
   * - Engine LEF, Liberty views, netlist, SPEF
     - The same files, byte for byte
   * - Cluster LEF, netlist, SPEF, DEF
     - The same files, byte for byte
   * - Constraints, project's and resolved
     - The same files, byte for byte
   * - Pin places, sizes, port budgets, clock and power figures
     - Unchanged

If you took release 1.0, replace the two GDS files; nothing else needs to change in your flow.
Your DRC of the cluster's GDS with the SRAMs as empty cells no longer finds M4.W.3 on the SRAM
rails. With the kit SRAM's own layout merged, each pad lies inside its rail.


Changes in release 1.2
======================

Release 1.2 (commit 4b4f3a9, its sign-off run on 14b1121) keeps release 1.1's engine and lays the
cluster out again around it (record *Spine area and power recovery*). The cluster's clock tree
drives each engine clock pin from a buffer of its own beside the pin, and the layout's repair no
longer buffers nets into and over the engines against crosstalk. The spine holds 40,813 placed
cells in place of 55,173, its cell area is 6,888 um2 in place of 8,023, and the cluster draws
291.4 mW in place of 294.1 mW. Outline, pins, port budgets and the engine's views stay as they
were.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Between 1.1 and 1.2
   * - Cluster netlist
     - Changed: 14,360 fewer cells besides taps and fill, and more fill cells, so the file is 1%
       larger (00bc7e92... to c52773ff...)
   * - Cluster SPEF, every corner
     - Changed (78e95cdc... to c8902cf8...)
   * - Cluster GDS
     - Changed (7d5a3051... to 5976f40f...); the four engines in it are release 1.1's GDS
   * - Resolved constraints of the cluster, each mode and corner
     - Changed: the reference pins that the port budgets count from are registers of the new
       layout
   * - Cluster LEF, the project's constraints of both levels
     - The same files, byte for byte
   * - Engine GDS, LEF, Liberty views, netlist, SPEF
     - The same files, byte for byte
   * - Pin places, sizes, port budgets
     - Unchanged
   * - Clock and power figures
     - Changed: insertion 484.9 ps at SS in place of 492.1, skew 30.8 ps in place of 39.1, the
       engine clock pins' slew 35 ps in place of up to 42 ps (section Clock); power and drop
       figures in section Power

If you took release 1.1, replace the cluster's netlist, SPEF, GDS and resolved constraints, and
time the cluster again. The cluster's setup slack at SS is +32.0 ps in its own sign-off (+57.6
ps in 1.1) and hold at FF +5.1 ps (+4.0). The nets from the spine into the engines' data pins
now carry slower edges, up to 181 ps at SS in place of about 70 ps, within the 320 ps limit.
No check measures crosstalk on them.

Speed grades
============

The cluster comes in two speed grades, built from the same RTL in the same outlines, with the
same pins, bumps, floorplan and engine places: 1.0625 GHz (941 ps, the releases up to 1.2) and
1.125 GHz (888 ps). Each grade's engine and cluster are laid out and signed off on their own, and
``make GRADE=g1125 handoff`` collects the 1.125 GHz grade's views into ``build/g1125/handoff/``,
beside the 1.0625 GHz grade's in ``build/handoff/``. Release 1.5 (commit d252705) holds both
grades. The 1.0625 GHz figures below are release 1.4's, which ``make signoff`` on commit 8a7d220
under the release bars gave again on the same layout; the 1.125 GHz figures come from ``make
signoff`` of that grade on commit d252705 (record *STATUS and CTRL crossings*). The hand-offs are
described in the record *Hand-off views*.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - For an integrator
     - 1.0625 GHz
     - 1.125 GHz
   * - Core clock at SS
     - 941 ps
     - 888 ps
   * - Ingress and egress budgets (outside's share)
     - 376 ps in, 470 ps out
     - 355 ps in, 444 ps out
   * - AHB-Lite, scan shift, ``hclk``
     - 900 ps, 10 ns, 2 ns
     - the same
   * - Outline, pins, bumps, LEF abstracts
     - 359.7 x 224.1 um
     - the same outline and pin places; the LEF files differ only where the layouts' obstructions
       do
   * - Engine views
     - ECO 1's engine (release 1.1)
     - the grade's own engine, with ECO 1's SRAM supply vias drawn in its grid
   * - Engine budget
     - revision 2 (``ser_engine.budget2.sdc``)
     - the grade's revision 2 (``ser_engine.g1125.budget2.sdc``): 444 ps where revision 2 has 470,
       ``out_ready`` 400 ps, ``rst_n`` 180 ps, the latency window at FF 120 to 160 ps (125 to 160
       at 1.0625 GHz); earliest arrivals, egress hold and the SS window as at 1.0625 GHz. Revision
       1 (``ser_engine.g1125.budget1.sdc``) is handed off beside it
   * - Insertion from the ``clk`` pin at SS, latest register
     - 493.9 ps
     - 496.2 ps
   * - Inside an engine, at most, at SS
     - 243.1 ps
     - 235.2 ps
   * - Skew over all registers at SS
     - 45.6 ps
     - 47.6 ps
   * - Engine clock pins in flat timing, SS and FF
     - 209.9 to 241.7 ps, 127.2 to 146.8 ps
     - 215.3 to 249.0 ps, 127.9 to 148.9 ps
   * - Power grid over the spine
     - M7 straps every 10 um for each net
     - M7 straps every 5 um for each net, and a VSS strap on M5 between each pair of M5 straps;
       the engine's grid as ECO 1's
   * - Power on the workload at TT, cluster and each engine
     - 291.7 mW, 66.8 mW
     - 309.4 mW, 70.8 mW
   * - Static drop at the landings (``make cluster-ir``), VDD and VSS
     - 1.71%, 1.99%
     - 1.51%, 1.58%

The functional constraints of both levels read the grade's period and budgets from variables
(``SER_CLK_PERIOD_PS``, ``SER_PORT_INPUT_PS``, ``SER_PORT_OUTPUT_PS`` and, for the engine,
``SER_ENGINE_BUDGET``) and stop if one is unset. Each hand-off holds them as
``constraints/grade_vars.txt`` (``NAME=VALUE`` a line): set them in your timer's environment before
you read the project's SDC, or read the files of ``resolved/``, which hold the numbers.

Changes in release 1.5
======================

Release 1.5 lays the 1.125 GHz grade's cluster out again with one more VSS strap on M5 between
each pair of the spine's M5 supply straps, since release 1.4's layout of that grade dropped 2.02%
on VSS at the engine landings, over the cluster's 2% share (record *Cluster IR drop at the engine
landings*). The 1.0625 GHz grade's views are release 1.4's, byte for byte, and so are the RTL,
the engines, the outline, pins, bumps and port budgets of both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View, 1.125 GHz
     - Between 1.4 and 1.5
   * - Cluster netlist, SPEF of every corner, GDS, resolved constraints
     - Changed
   * - Cluster LEF
     - The same file, byte for byte
   * - The engine's GDS, LEF, Liberty views, netlist and SPEF; the constraints
     - The same files, byte for byte
   * - Clock, timing and power figures
     - Changed: section Speed grades

If you took release 1.4 at 1.125 GHz, replace the cluster's netlist, SPEF, GDS and resolved
constraints, and time the cluster again. Nothing changes at 1.0625 GHz.

Changes in release 1.4
======================

Release 1.4 changes the register block and lays the cluster out again in both grades around
release 1.3's engines (record *STATUS and CTRL crossings*). ``STATUS`` now reaches ``hclk`` as one
word, so that every read shows a state that the core had, up to 12 ``hclk`` periods late where it
was a few cycles late before, and reads 0 for up to 8 ``hclk`` periods after ``hresetn``. The core
takes a ``CTRL`` write's enables as one word, and later than before; *Balcony-SER interface*,
Registers, gives the bound and when a write may be skipped. Outline, pins, bumps and port budgets
stay as they were, and ``rst_n`` now has a delay cell as its port buffer in both grades, as
``hresetn`` has.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Between 1.3 and 1.4
   * - Cluster netlist, SPEF of every corner, GDS, resolved constraints
     - Changed, in both grades
   * - Cluster functional constraints
     - Changed in a comment only (the reason of the clock crossings' bound)
   * - Cluster LEF, the engines' GDS, LEF, Liberty views, netlist and SPEF
     - The same files, byte for byte
   * - Clock, timing and power figures
     - Changed: sections Clock and Speed grades

If you took release 1.3, replace the cluster's netlist, SPEF, GDS and resolved constraints of your
grade, and time the cluster again. Software that polls ``STATUS`` for a re-enable to take effect
must allow for the longer lag.

What is open
============

The design is not signed off. Release 1.5 rests on ``make signoff`` of each grade (record *STATUS
and CTRL crossings*): each engine passes its whole sign-off, and each cluster's passes every other
check and leaves one open, ``ir``, which stays open as an item of the sign-off command itself and
is a failure under the release bars.
The items below are open, or rest on estimates, and the pending list of the sign-off
(``signoff/pending``) carries a row for each sign-off item.

* The SRAM has a typical view only. Every timing figure through it carries a 10% derate in place
  of a slow or fast view, so it is an estimate, and the engine's slow and fast Liberty views rest
  on it.
* Each SRAM's power is counted at its kit view's own power on the workload (5.85 mW), where the
  specification assumes 1.5 mW, so every power and drop figure lies above what the specification
  counts (section Power).
* The sign-off's IR check at the cluster draws each engine's whole current into one node at its
  centre and counts the path from there along the engine's M6 pins again. Its row in the pending
  list begins with ``tool:``. On release 1.4's layouts at 1.0625 GHz it reads 2.97% on VDD and
  2.23% on VSS at those nodes, and no more than 1.34% at any spine cell. ``make cluster-ir`` stands
  in with the current at the landings and passes (1.71% and 1.99%, 0.08 mV under the limit on
  VSS).
* The equivalence check of the project compares the engine's netlist after the scan stitch and
  the repair at placement with the RTL. It leaves the registers free, holds ``scan_en`` at 0,
  starts from two reset cycles and lets an X that the RTL leaves open take any value. It does not
  cover the netlists after the clock tree and hold repair. The sign-off runs an equivalence check
  of its own, which passes in the cluster's fourth run.
* No latency window is specified between your clock tree and the cluster's ``clk`` pin, or between
  the pins of the chip's two clusters.
* The insertion of ``hclk`` is not measured by the project's clock checks.
* The flow extracts one SPEF for each level with the kit's one set of extraction rules, and flat
  timing reads it at both corners, so no parasitic corner has been timed.
* The views were read back by ``make handoff-readback`` with OpenROAD, Python and KLayout on this
  machine, not by the tools of your flow.
* The surviving mutants of the draw are listed with their reasons in the record *Verification
  runs*.
* Crosstalk is not analysed by any check. The record *Spine area and power recovery* gives the
  longest runs of two nets on adjacent tracks and their slews.
* The 1.125 GHz grade's cluster IR check stays open on the same ``tool:`` row as the 1.0625
  GHz grade's (3.14% on VDD and 2.36% on VSS at the engines' centre nodes, in release 1.5's run),
  with ``make cluster-ir`` standing in and passing (1.51% and 1.58% at the landings).
* The M9 supply straps are 2.4 um wide in both grades, over the 2 um that the kit's rule M9.W.5
  states as M9's maximum width. The kit's DRC deck draws that rule as two shrinks of 1 um, which
  flag only shapes over 4 um, so the sign-off's DRC passes the straps and no check of the project
  flags them. At 2.0 um, with the VSS M5 strap, a probe of release 1.4's 1.125 GHz layout gave
  1.73% on VSS at the landings (record *Cluster IR drop at the engine landings*).
