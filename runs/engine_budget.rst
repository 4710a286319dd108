Engine budget against the first flat timing
===========================================

The engine is laid out and signed off alone against its boundary budget, revision 1
(``constraints/ser_engine.budget1.sdc``, and the port entries of ``signoff/ser_engine.toml``).
This record compares that budget with what each of the four engine instances sees at its ports in
the first flat timing of both levels (run E of ``runs/flat_timing.rst``: ``make flat-timing`` on the
final layouts of both levels, clocks propagated, both levels extracted).

``make flat-timing`` times each port group of each instance in the flat design, and subtracts the
same group's slack in the engine timed alone. The difference moves the budget to the delay that the
engine alone would need to show the flat slack: the figure below, "seen", in ps, counted like the
budget from the mean clock arrival at the engine's registers. For a ``-max`` budget (setup) a seen
figure below the budget means the context leaves the engine more room than the budget grants; for
a ``-min`` budget (hold) a seen figure above it does. The source is
``build/checks/flat/final-final/timing/ser_cluster_MODE_CORNER/budget.tsv`` of run E; the range is
over the four instances.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 32

   * - Port group
     - Check
     - Rev. 1
     - Seen, SS
     - Seen, FF
     - What the context shows
   * - ``in_*``
     - setup
     - 470
     - 179.0 to 352.3
     - 53.8 to 136.5
     - The steering registers sit beside the channel; room at both corners.
   * - ``in_*``
     - hold
     - 0
     - 218.6 to 254.3
     - 120.3 to 141.5
     - At least 120 ps later than the budget's earliest arrival.
   * - ``in_ready``
     - setup
     - 470
     - 352.3 to 386.0
     - 25.3 to 32.1
     - Worst from ``engine_rst_n`` through the engine's reset gate; within the budget.
   * - ``in_ready``
     - hold
     - 0
     - 212.1 to 241.4
     - 134.0 to 154.2
     - Room.
   * - ``out_*``
     - setup
     - 470
     - 132.4 to 244.0
     - -83.2 to -38.2
     - The receive registers take ``out_valid`` at their clock gates' enables; room.
   * - ``out_*``
     - hold
     - 0
     - 55.3 to 153.5
     - 50.8 to 102.9
     - The least hold room of any group, 50.8 ps at FF.
   * - ``out_ready``
     - setup
     - 470
     - 962.3 to 996.0
     - 490.6 to 511.6
     - Exceeds the budget by about 500 ps at SS: every worst path starts at the cluster's
       ``rst_n`` pin and runs through the core reset's fan-out to the gate of ``out_ready``.
   * - ``out_ready``
     - hold
     - 0
     - 257.6 to 293.7
     - 144.6 to 166.6
     - At least 144 ps later than the budget's earliest arrival.
   * - ``evt_*``
     - setup
     - 470
     - -70.4 to 1.6
     - -180.5 to -151.6
     - The counters register the pulses beside the channel; room.
   * - ``evt_*``
     - hold
     - 0
     - 109.8 to 147.5
     - 74.6 to 103.3
     - Room.
   * - ``rst_n``
     - setup
     - 250
     - 104.1 to 137.8
     - -196.0 to -186.1
     - The spine's ``engine_rst_n`` registers stand near the engines; room.
   * - ``rst_n``
     - hold
     - 0
     - 161.3 to 210.3
     - 101.0 to 127.5
     - At least 101 ps later than the budget's earliest arrival.
   * - ``scan_in*``
     - hold
     - 0
     - 219.5 to 358.8
     - 116.6 to 196.3
     - Room (setup is not checked in ``func``).
   * - ``scan_out*``
     - hold
     - 0
     - 254.7 to 437.8
     - 155.0 to 245.5
     - Room.

In ``shift`` (10 ns, budget 4,000 ps on every port) the hold figures are those of ``func`` to within
2 ps, except the egress group's (171.1 to 233.2 ps at SS, 109.2 to 141.9 ps at FF) and
``scan_in``'s (194.2 to 395.5 ps at SS, 115.0 to 215.4 ps at FF). Three setup figures exceed the
budget: ``out_ready`` (4,580.5 to 4,613.0 ps at SS), on the same reset paths as in ``func``, and
``scan_in`` and ``scan_out`` (4,166.1 to 4,392.4 and 4,176.4 to 4,439.0 ps at SS), since the engine's
chains take the same 4,000 ps at the engine's pins that the cluster's scan ports take at the die's
edge, and the wire between them comes on top. The flat slack of those paths is still large
(``runs/flat_timing.rst``: shift setup 1,078.8 ps at SS in run E).

What follows from it
--------------------

* ``out_ready`` setup is the one budget that the context breaks, and the cause lies in the cluster,
  not in the budget: the core's synchronized reset gated the receive registers' ready after fanning
  out to every register of the spine. The cluster's RTL now gates its ports, and the engines'
  ``out_ready``, with copies of the synchronizer's second flop that drive only those gates, and its
  constraints count the assertion of ``rst_n`` from the clock's source edge
  (``doc/spec.rst``, clocks and resets). The next flat timing shows the effect.
* The engine alone missed hold at FF on the short paths from ``rst_n`` through its reset gates to
  ``in_ready``, ``out_valid`` and the event outputs (-21.8 ps in the engine's third sign-off run),
  and from ``out_ready`` into the drain's credit count (-0.4 ps). The context gives both inputs at
  least 101 ps and 144 ps of delay after the engine's clock edge, since each comes from a register
  in the spine. Revision 1 now takes 50 ps of that as the earliest arrival of ``rst_n`` and of
  ``out_ready`` (``-min 50``, and ``input_ns = [0.05, ...]`` in the engine's configuration), in
  both modes; flat timing in ``shift`` at FF, after the cluster's reset change, saw them at least
  98 ps and 125 ps late.
* The ingress inputs (``in_valid``, ``in_last``, ``in_data``) arrive at least 120 ps late in
  context at FF, and every one of them carried about 110 ps of hold delay in the engine alone, which
  left ``in_valid`` to the skid count at -0.4 ps of setup at SS in the flow's own timing. They now
  take 50 ps as their earliest arrival too, in both modes.
* In ``shift`` the engine's scan ports and ``out_ready`` now take 4,700 ps (``-max``) of the
  10 ns period, since flat timing saw up to 4,406 ps (scan) and 4,587 ps (``out_ready``) at the
  engine's pins at SS against the 4,000 ps that the engine alone had assumed. No other figure of
  revision 1 changed.
* For revision 2: every ``-min`` budget left at 0 has at least 50 ps of room at FF, and every ``-max``
  budget but ``out_ready`` has room at both corners. The budget's clock window (195 to 245 ps at
  every corner) was set from SS; at FF the engine clock pins are reached in 131 to 152 ps
  (``runs/flat_timing.rst``, clock targets), so the window should be given per corner.

Revision 2
----------

Revision 2 (``constraints/ser_engine.budget2.sdc``, ``ser_engine.budget2.shift.sdc`` and
``ser_engine.budget2.latency.sdc``, with the matching port entries of ``signoff/ser_engine.toml``)
is the one rebudget from flat timing with extracted parasitics across both levels. It takes its
figures from run H of ``runs/flat_timing.rst`` (layouts of commit 8118827), and, for ``out_ready``
in ``shift``, from runs F to H. Revision 1 stays as it was, in ``ser_engine.budget1.sdc`` and
``ser_engine.budget1.shift.sdc``, and the engine's two modes now read revision 2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 18 32

   * - Entry
     - Mode
     - Revision 1 (ps)
     - Revision 2 (ps)
     - Reason from flat timing (run H)
   * - Clock window at ``clk``
     - both
     - 195 to 245, every corner
     - 205 to 255 at SS, 125 to 160 at FF
     - The engine clock pins were reached 213.5 to 248.6 ps after the cluster's pin at SS, above
       revision 1's late edge, and 132.0 to 154.4 ps at FF, below its early edge. A session with
       several corners, and the typical corner, take the SS window.
   * - ``in_valid``, ``in_last``, ``in_data`` earliest arrival
     - both
     - 50
     - 75
     - No sooner than 102.5 ps after the edge at FF (122.5 ps in ``shift``).
   * - ``out_ready`` earliest arrival
     - both
     - 50
     - 75
     - No sooner than 137.4 ps at FF.
   * - ``rst_n`` earliest arrival
     - both
     - 50
     - 75
     - No sooner than 104.8 ps at FF.
   * - Egress outputs (``out_valid``, ``out_last``, ``out_error``, ``out_bytes``, ``out_data``),
       ``-min``
     - both
     - 0
     - -20 (held 20 ps)
     - The one group that the context left short of its budget: the receive registers of the
       south engines sit at the late end of the spine's tree, and ``u_engine_sw``'s egress hold
       at SS came 6.5 ps short of revision 1.
   * - ``out_ready`` latest arrival
     - ``shift``
     - 4,700
     - 5,400
     - The cluster's ``rst_n`` pin reaches ``out_ready`` through the synchronizer's bypass and
       the core's reset tree: 4,622 to 4,699 ps in run H and up to 4,995 ps in run G, moving by
       about 400 ps between layouts.

Every other entry keeps its revision 1 figure. Flat timing in run H left each of them room: the
latest ``in_*`` at 287.9 ps, ``in_ready`` at 386.4 ps, egress at 214.8 ps, ``out_ready`` at
400.8 ps, events at -17.2 ps and ``rst_n`` at 161.9 ps against 470 ps (250 ps for ``rst_n``) at
SS in ``func``; the scan ports at up to 4,429 ps against 4,700 ps in ``shift``; and every other
hold budget of 0 at least 54.4 ps clear at FF.

The first engine build under revision 2 gave its flow a window of 125 to 255 ps in the sessions
that load both corners, and the flow's timer, which does not take the window's common part off
paths inside the engine, read -102.9 ps of setup at SS after routing. With the SS window in those
sessions the routed engine read +15.0 ps of setup at SS and +9.7 ps of hold at FF
(``11_finish`` of commit bb21c4a).
