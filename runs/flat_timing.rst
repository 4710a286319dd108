Flat timing and clock targets
=============================

These runs time the cluster and its four engines as one design. ``make flat-timing`` links the
cluster's netlist to the engine's own netlist (no engine abstract is read), reads the cluster's
parasitics and the engine's once for each instance with ``read_spef -path``, and times both modes
at SS and FF in sessions of one corner each. It compares each instance's boundary with the engine
timed alone against its budget (revision 1), port group by port group, and writes what the engine
ports see in context to ``budget.tsv`` for the second revision. ``make clock-targets`` measures
the clock from the cluster's ``clk`` pin to every register and SRAM clock pin with the derates
taken out. Both write under ``build/checks/flat/ENGINE-CLUSTER``, named by the stages they read.

Run F, on the present layouts
-----------------------------

Run F is ``make flat-timing`` and ``make clock-targets`` on the final layouts of commit c608b9c,
before the cluster's M8 straps were doubled in 4697fc2, after the changes that runs A to E called
for:
``rst_n`` counts from the clock's source edge with a bound of two periods, the reset
synchronizer's bypass is drawn from cells, and budget revision 1 takes 50 ps as the earliest
arrival of ``in_*``, ``out_ready`` and ``rst_n`` (``runs/engine_budget.rst``). Every session passes,
and no port group of any instance lies more than 25 ps below the engine alone.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - +18.6
     - +19.8
     - +275.3
     - +7.0
   * - ``shift``
     - +1,096.9
     - +18.8
     - +1,542.1
     - +3.0

The closest boundary is the egress hold of ``u_engine_nw`` at SS, 5.8 ps below the engine alone.
The clock targets pass: at SS the latest register is reached 490.0 ps after the cluster's ``clk``
pin (595 allowed), the engines' own trees take 240.6 ps at most (350 allowed), and the skew over
all 38,602 registers is 36.8 ps (17.9 ps at FF, 100 allowed). The engine clock pins are reached in
234.1 to 234.8 ps at SS and 145.4 to 145.7 ps at FF.

Run G repeats both checks on the layouts of commit 4697fc2, whose cluster has the denser M8
straps. Every session still meets setup and hold (``func``: +18.6 ps and +17.9 ps at SS, +277.9 ps
and +8.1 ps at FF; ``shift``: +1,072.5 ps and +16.1 ps at SS, +1,531.5 ps and +9.1 ps at FF), but
``make flat-timing`` fails on one boundary target: in ``shift`` at SS, ``out_ready`` of every
instance lies 248 to 295 ps below the engine alone (flat slack 4,570 to 4,617 ps). In ``shift``
the cluster's ``rst_n`` pin, which the tester drives 4.0 ns from the edge, reaches ``out_ready``
through the synchronizer's bypass and the core's reset tree, and arrives 4,948 to 4,995 ps after
the edge at the engine's pins, where the engine's shift budget allows 4,700 ps. The reset tree was
rebuilt with the layout, and run F had seen the same paths 300 ps shorter. The budget's second
revision takes this up (``signoff/pending``, ``flat_timing``). The clock targets pass: 461.1 ps at
most to any register at SS, 240.7 ps inside the engines, skew 31.2 ps at SS and 21.0 ps at FF.
Run H repeats flat timing on the layouts of commit 8118827, whose clock trunk is drawn at three
times the minimum width. Every session passes, and so does every boundary target:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - +18.6
     - +28.8
     - +277.2
     - +7.4
   * - ``shift``
     - +1,132.0
     - +30.4
     - +1,555.8
     - +9.1

The ``out_ready`` boundary in ``shift`` at SS now lies 1.2 to 77.8 ps above the engine alone. Its
paths run through the core's reset tree, which each layout builds anew, and between runs F, G and H
they moved by about 400 ps, so the target holds in run H by a margin of about 26 ps and waits for
the second budget revision all the same. The clock targets pass in run H too: 488.6 ps at most to
any register at SS, 240.3 ps inside the engines, skew 36.0 ps at SS and 20.4 ps at FF.

Run I times the layouts built at commit 280ac42: the engine under budget revision 2 (its outline
not yet held at the RTL-freeze width) and a cluster whose global route skipped the design repair
(``runs/cluster_route.rst``). Every session passed (``func``: +32.9 ps of setup at SS and +22.9 ps
of hold), and no boundary lay more than 25 ps below the engine alone, but the engine clock pins
were reached 215.9 to 273.1 ps after the cluster's pin at SS and 133.2 to 175.3 ps at FF, outside
revision 2's windows (205 to 255 ps and 125 to 160 ps). The cluster's repair was restored, and flat
timing now fails when a pin lies outside the window of the engine budget in force
(``tests/cases/engine_clock_window_narrow.tsv`` is its bad case).

Run J, on the final layouts
---------------------------

Run J is ``make flat-timing`` and ``make clock-targets`` on the layouts of commit dcdcc65, which
``make signoff`` signs off: the engine under budget revision 2 with its outline held at 137.268 um,
and the cluster with 2.4 um M9 straps and a delay cell at ``hresetn``. Every session passes, every
boundary lies above the engine alone or within 25 ps of it, and every engine clock pin lies inside
revision 2's window for its corner:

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

.. code-block:: text

   Clock at each engine's clock pin in ps (the engine budget's window: 205.0 to 255.0)
   u_engine_nw  early    214.9  late    247.3
   u_engine_se  early    211.7  late    243.7
   Clock at each engine's clock pin in ps (the engine budget's window: 125.0 to 160.0)
   u_engine_nw  early    133.1  late    153.2
   u_engine_sw  early    130.2  late    149.8

Its bad cases were all rejected, the new one among them: ``engine clock window of 230 to 235 ps
rejected``, with ``u_engine_nw clock pin reached from 214.9 to 247.3 ps, outside the budget's window
of 230.0 to 235.0 ps``. The sessions took 461 s and the whole check 15.7 minutes.

The runs below led there.

Inputs
------

The levels were rebuilt while these checks were written, so each run below read copies taken
at the time shown. Times are when the layout tools wrote the files.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 14 18

   * - Run
     - Engine
     - Cluster
     - Clocks
     - Parasitics
   * - A
     - placed (``7_detail``, 16:53)
     - placed (``7_detail``, 16:57)
     - ideal
     - both estimated from placement
   * - B
     - final (17:05)
     - placed (``7_detail``, 16:57)
     - ideal
     - engine extracted, cluster estimated
   * - C
     - final (17:05)
     - routed (``10_route``, 17:23)
     - propagated
     - both extracted
   * - D
     - final (17:46)
     - final (17:50)
     - propagated
     - both extracted
   * - E
     - final (17:46, written again at 18:30)
     - final (18:14)
     - propagated
     - both extracted

Run A was a single session (``func`` at SS) run by hand during development. Runs B and C took
their estimated or extracted SPEF and netlist from ``scripts/flat_parasitics.tcl``
(``FLAT_CLUSTER_STAGE=7_detail`` or ``10_route``). Runs D and E read the netlists and SPEFs of
the flow's finish stage. Run E is the plain ``make flat-timing`` and ``make clock-targets`` on
``build/ser_*/final``.

Whole design
------------

Setup is judged at SS and FF and hold at both, and every miss fails the check.

.. list-table::
   :header-rows: 1
   :widths: 8 16 19 19 19 19

   * - Run
     - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - A
     - ``func``
     - -449.0
     - -6.4
     -
     -
   * - B
     - ``func``
     - -473.2
     - -6.4
     - -2.2
     - -6.1
   * - B
     - ``shift``
     - 1,023.4
     - 44.6
     - 1,495.5
     - 12.1
   * - C
     - ``func``
     - -386.3
     - 29.6
     - -8.9
     - 7.8
   * - C
     - ``shift``
     - 1,171.5
     - -15.0
     - 1,570.3
     - 1.2
   * - D
     - ``func``
     - -641.3
     - 27.0
     - -117.3
     - 7.5
   * - D
     - ``shift``
     - 1,137.8
     - 33.9
     - 1,544.1
     - 10.2
   * - E
     - ``func``
     - -562.1
     - 24.8
     - -88.9
     - 5.3
   * - E
     - ``shift``
     - 1,078.8
     - 28.0
     - 1,529.7
     - 9.8

In every run the setup misses start at ``rst_n``. Leaving those out, the worst setup path of
run E at SS has 18.4 ps (``u_ingress.skid_read`` to ``u_ingress.ir_long`` inside each engine).
The hold misses of runs A and B come from ideal clocks on unrepaired placed layouts. The one of
run C in ``shift`` was the removal check of ``u_core_reset_sync`` against ``rst_n``, and it is
gone in runs D and E.

The cluster's constraints bound ``rst_n`` with ``set_max_delay 941 -ignore_clock_latency`` but
give it its input delay at the mean clock arrival (``at_mean_arrival clk``). The timer adds the
reference pin's latency to the start of the path, so the path starts at about 490 ps at SS and,
with the 470 ps output delay of ``ing_ready``, has nothing left before its first gate:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: ing_ready[1] (output port clocked by clk)
                    0.0  493.8 v input external delay
                   ...
                        1033.1   data arrival time
                 941.0  941.0   max_delay
                -470.0  471.0   output external delay
                       -562.1   slack (VIOLATED)

Counted from zero, the same path still takes 539 ps of buffering and gating from the pin at the
southwest corner to ``ing_ready``, against 471 ps. The synchronized reset also gates the order
unit's ready into every engine's ``out_ready``, so the engines' reset paths miss the same way.
The fix belongs to the cluster's reset constraints and its ready gating, which these checks
leave as they are.

Boundary slack
--------------

The table gives, for run E in ``func``, the engine alone and the range of the four instances.
A miss is a flat slack more than 25 ps below the engine alone.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 20 12 20

   * - Group
     - Check
     - Alone SS
     - Flat SS
     - Alone FF
     - Flat FF
   * - ``in_*``
     - setup
     - 4.7
     - 122.4 to 295.7
     - 209.8
     - 543.3 to 626.0
   * - ``in_*``
     - hold
     - 54.0
     - 272.6 to 308.3
     - -6.9
     - 113.4 to 134.6
   * - ``in_ready``
     - setup
     - 57.8
     - 141.8 to 175.5
     - 97.1
     - 535.0 to 541.8
   * - ``out_*``
     - setup
     - 58.9
     - 284.9 to 396.5
     - 95.8
     - 604.0 to 649.0
   * - ``out_*``
     - hold
     - 10.3
     - 65.6 to 163.8
     - -19.3
     - 31.5 to 83.6
   * - ``out_ready``
     - setup
     - -3.1
     - -529.1 to -495.4 (miss)
     - 187.3
     - 145.7 to 166.7 (three miss)
   * - ``evt_*``
     - setup
     - 59.9
     - 528.3 to 600.3
     - 98.5
     - 720.1 to 749.0
   * - ``rst_n``
     - setup
     - 29.6
     - 141.8 to 175.5
     - 95.8
     - 531.9 to 541.8

Every other group and check lies at least 50 ps above the engine alone in every instance. Note
that the engine alone misses its own budget in places: ``out_ready`` setup by 3.1 ps at SS, and
hold at FF on ``in_*`` (-6.9 ps), ``in_ready`` (-20.2 ps), ``out_*`` (-19.3 ps), ``evt_*`` and
``rst_n`` (-21.8 ps). The engine's own sign-off judges those. In context each of these hold
checks has at least 31 ps. The
``out_ready`` misses are the ``rst_n`` paths above. In ``shift`` the ``out_ready``, ``scan_in``
and ``scan_out`` setup figures miss by 64 to 613 ps while keeping over 4.9 ns of slack: the
engine's 4.0 ns shift budget at its own pins leaves out the spine between the cluster's pins
(also 4.0 ns) and the engine's.

What the engine ports see in run E, as the port delay under which the engine alone would show
the flat slack (``seen`` in ``budget.tsv``), for the second budget revision. For setup the
largest of the four instances is given, for hold the smallest over SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Group
     - Revision 1 (ps)
     - ``func`` setup at SS (ps)
     - ``func`` hold (ps)
     - ``shift`` setup at SS (ps)
   * - ``in_*`` input
     - 470, 0
     - 352
     - 120
     - 194
   * - ``in_ready`` output
     - 470, 0
     - 386
     - 134
     - -3,364
   * - ``out_*`` output
     - 470, 0
     - 244
     - 51
     - -3,506
   * - ``out_ready`` input
     - 470, 0
     - 996, from ``rst_n``
     - 145
     - 4,613, from ``rst_n``
   * - ``evt_*`` output
     - 470, 0
     - 2
     - 75
     - -3,748
   * - ``rst_n`` input
     - 250, 0
     - 138
     - 101
     - -3,364
   * - ``scan_in`` input
     - 470, 0
     - false path
     - 117
     - 4,392
   * - ``scan_out`` output
     - 470, 0
     - false path
     - 155
     - 4,439

The ``shift`` budget of revision 1 is 4,000 ps on every port.

The clock at each engine's clock pin, taken at the first cell behind it with 5% OCV, was 212.0 to
213.4 ps early and 244.0 to 245.5 ps late at SS against the window of 195 to 245 ps (run D: up
to 252.6 ps late). At FF it was 131.2 to 152.1 ps, below the window, which revision 1 applies
at both corners.

Clock targets
-------------

Run E, derates taken out, in ps from the cluster's ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Part
     - Pin SS
     - Latest SS
     - Inside SS
     - Pin FF
     - Latest FF
     - Inside FF
   * - spine
     -
     - 491.5
     -
     -
     - 279.8
     -
   * - ``u_engine_nw``
     - 233.8
     - 479.8
     - 246.0
     - 144.9
     - 279.9
     - 135.1
   * - ``u_engine_sw``
     - 232.7
     - 478.4
     - 245.7
     - 144.1
     - 279.0
     - 134.9
   * - ``u_engine_ne``
     - 233.6
     - 479.5
     - 245.9
     - 144.7
     - 279.6
     - 135.0
   * - ``u_engine_se``
     - 232.3
     - 477.8
     - 245.5
     - 143.7
     - 278.5
     - 134.7

The skew over all 38,602 registers on ``clk`` was 39.0 ps at SS and 18.8 ps at FF. Every target
is met (595 ps, 350 ps, 100 ps). Run D gave 486.4 ps, 245.8 ps and 27.7 ps at SS. Run C, the
first with both trees, gave 481.3 ps and 33.8 ps, counting the SRAMs' read clocks twice.

Failing cases
-------------

Each check runs its bad cases after the real run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Result in run E
   * - ``tests/cases/ser_cluster.short_period.sdc``, core clock at 600 ps
     - exit 1, ``u_engine_nw ingress setup slack -89.9 ps is 94.6 ps below the engine alone``
       and the same for the other three (50.0 to 223.3 ps below)
   * - engine SPEF cut after half its nets (``tests/cases/truncated_spef.py``)
     - exit 1, ``67460 nets with loads lack parasitics, more than 10``
   * - cluster SPEF missing
     - exit 1, ``input FLAT_CLUSTER_SPEF is missing or empty``
   * - ``u_engine_ne`` clock pin moved to the latest spine leaf
       (``tests/cases/clock_engine_pin_moved.tcl``)
     - exit 1, ``u_engine_ne: 731.9 ps from the cluster's clock pin`` and ``skew 279.4 ps``
   * - no clock tree (run A's inputs)
     - exit 1, ``no clock tree is built at ser_cluster, u_engine_nw, ...``

Run time and what is open
-------------------------

``make flat-timing`` took 15.5 minutes: 513 s for its eight sessions (four engine sessions, then
four flat ones, one thread each, up to 3.6 GB each) and the rest for its bad cases.
``make clock-targets`` took 307 s with its bad case. A flat session spends about 100 s reading
and checking its inputs, 160 s reading the constraints (``at_mean_arrival`` times the whole
design once for each clock), 120 s timing and 80 s on the boundary.

In run E ``make flat-timing`` failed: the ``rst_n`` paths missed by up to 562 ps at SS and 89 ps at
FF, and through ``out_ready`` every instance missed the boundary target. Run F passes, and took
531 s for its eight sessions. The clock window still waits for the second budget revision. The SRAM has a typical view only, so
every figure through it is an estimate. The engines' own sign-off was not compared with the
engine-alone figures here, which come from the same netlist and budget read in ``sta``.
