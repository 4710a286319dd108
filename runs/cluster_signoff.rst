Cluster sign-off
================

The cluster's fourth whole sign-off, part of ``make signoff`` on a clean checkout of commit dcdcc65,
ends in ``SIGNOFF OPEN``: 27 checks pass, and the two that fail are the ``tool:`` rows of
``signoff/pending``, the IR check's one-node model of each engine and the M4.W.3 markers on the
SRAM abstract's rails inside the engines. Each has a check of the project's own standing in for it,
which passes. The design is therefore not signed off. Paths through the SRAMs and the engines rest
on their views, and the power on the SRAM view's own figure, so those figures are estimates.

The first three runs are described below. The third run, on commit 8118827, passed timing (45 of
45 items), crossings, the RTL and equivalence checks, LVS, the grid, the clocks and the mutant bars,
and ended in ``SIGNOFF FAIL`` on ``drc`` and ``levels``. Its power and IR figures did not count: the
engine's own sign-off was run again at the same time, which empties its report first, so the power
check found no engine run and took the engines at their Liberty power (none). A run of ``--only
power,ir`` after the engine's run had ended, with each engine at its 78.85 mW, gave 3.78% on VDD and
2.92% on VSS.

First run
---------

The first run (``--out build/signoff/ser_cluster_learn``, ``-j 4``, without ``coverage``,
``mutants`` and ``record``) took the cluster as it stood after the first engine sign-offs. It ran for
two hours (1:59:35, 12.6 GB at most) and failed six checks:

.. code-block:: text

   fail unread_input: 39 unread inputs not listed under [[allow]] what = "unread_input": ahb_addr[0], ahb_addr[1], ahb_burst[0], ahb_burst[1], ahb_burst[2] and 34 more
   fail unlisted/func: 1475 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_regs.u_counters.request (hclk), rst_n (asynchronous) to u_regs.u_counters.g_snapshot[9].u_snapshot_gate.u_gate.ENA (clk), ...
   fail output_setup/func/SS: -0.51236 ns (at least 0), rst_n to egr_valid[3]; 26 of 1098 endpoints miss, by 4.782 ns in all
   fail drop/VDD: 4.5966 % (at most 2), 32.2 mV at u_engine_se (290.493, 61.033)
   fail drop/VSS: 6.5624 % (at most 2), 45.9 mV at u_engine_nw (69.201, 166.761)
   fail rule/M4.W.3: 1198 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (2.13, 107.38) in ser_cluster, ...; stock blocks have none
   fail ser_engine: build/signoff/ser_engine_full/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL ser_cluster (not signed off): 21 passed; failed: structure, crossings, ir, drc, slack; open: levels

Each was answered before the second run:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Answer
   * - ``structure``
     - The AHB-Lite inputs that a slave of single-word registers does not read are listed under
       ``[[allow]]`` with their reasons (HBURST, HPROT, HMASTLOCK, the byte offset, HTRANS[0] and
       the write data above CTRL's four bits).
   * - ``crossings``
     - Synthesis drew each reset synchronizer's test bypass as a multiplexer with a consensus term,
       whose arc from the reset pin ``test_mode`` does not close, so the pins reached registers
       directly. The bypass is now an AND-OR of cells in the RTL, and the configuration lists the
       synchronizers, both resets, the counters' held snapshots and the scan inputs.
   * - ``slack``
     - ``rst_n`` counts from the clock's source edge with a bound of two periods
       (``constraints/ser_cluster.func.sdc``, ``doc/spec.rst``), as flat timing had also asked.
   * - ``ir``
     - The landings and the M8 straps were doubled (``runs/cluster_grid.rst``), and
       ``make cluster-ir`` stands in for the check (below).
   * - ``levels``
     - The engine passes its own sign-off (``runs/engine_signoff.rst``).
   * - ``drc``
     - Open (below).

Second run
----------

The second run, on commit 4697fc2 with ``--record``, was stopped after 53 minutes, before its DRC
had finished, when the router's own report of that layout showed 88 spacing violations between the
M8 supply straps (below). Up to then it had passed every check but ``ir``, among them ``slack``
(45 of 45), ``crossings`` (7 of 7) and ``clocks`` (16 of 16), and its IR check, with the engines at
78.85 mW, read 3.61% on VDD and 2.62% on VSS at the engines' centre nodes.

Third run
---------

``signoff run signoff/ser_cluster.toml -j 6 --record`` on commit 8118827, beside the engine's sixth
run (``SIGNOFF PASS``, the same DEF as the fifth, streamed again):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 245 s
   PASS  slack        45 of 45 items passed, 870 s
   PASS  power        4 of 4 items passed, 1204 s
           note: the power of ser_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2545 s
   PASS  clocks       16 of 16 items passed, 3650 s
   PASS  mutants      2 of 2 items passed, 5108 s
   FAIL  drc          3 of 4 items passed, 6058 s
           fail rule/M4.W.3: 1198 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (2.13, 107.38) in ser_cluster, (2.35, 107.38) in ser_cluster, (5.05, 107.38) in ser_cluster and 1195 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail ser_engine: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ser_cluster (not signed off): 27 passed; failed: drc, levels

The ``levels`` failure has the same cause as the void power figures: the engine's sixth run judged
this very GDS and ended ``SIGNOFF PASS``, but it had emptied its report when the cluster's run
began. The run took 1:44 at ``-j 6``.

``signoff run signoff/ser_cluster.toml -j 4 --only power,ir`` on the same layout, after the engine's
run had ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 509 s
           note: each ser_engine counts with the 78.85 mW of its own run
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.7764 % (at most 2), 26.4 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.924 % (at most 2), 20.5 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   figures: power_mw=342.59

IR drop
-------

The check draws each engine's whole current (78.85 mW, from the engine's own run) into one node at
the engine's centre, and those nodes are its worst. The path from there along the engine's M6 pins
to the cluster's M7 landings is counted again at the cluster, although the specification counts it
in the engine's share, whose own check is fed at the landings (0.71%). ``make cluster-ir``
(``runs/cluster_ir.rst``) reproduces the sign-off's figures with the same model (26.12 and 20.16 mV against 26.4 and 20.5 mV)
and, with each engine's current spread over its landings, gives 1.85% on VDD and 1.79% on VSS on
the layout of that run, within the 2% limit. The row of ``signoff/pending`` starts with ``tool:``. Each SRAM drew 7.35 mW
in both then, the kit view's 5.85 mW and the limits' 1.5 mW; the revised limits count the view's 5.85 mW alone
(fourth run, below).

DRC
---

The clock trunk's non-default rule doubled the wire width on every layer, and on M4 a width of
twice the minimum (48 nm) breaks rule M4.W.3, which bars even multiples of the minimum width. The
first run found 1,198 markers in the 166 of 828 windows that it drew. The trunk now takes three
times the minimum width, an odd multiple on every layer that the rule family covers. The doubled
M8 straps of commit 4697fc2 stood 0.9 um apart, where the kit asks 1 um beside wires over 1 um
wide; the sign-off's routing check leaves supply spacing to the DRC deck, and the flow went on past
the router's 88 reported violations. The straps now repeat every 5.4 um, and both route stages stop
on any violation that the router leaves.

The third run found M4.W.3 again, 1,198 markers at the same places as in the first, so the
trunk's rule was not their cause. They lie at the west edge of the channel between the western
engines (x 2 to 5 um, y 107 um), where the AHB-Lite pins stand, and over the engines' areas. They
are not yet traced and stand in ``signoff/pending``. Each is a vertical M4 edge of 96 nm, four
times the minimum width, which points to the M4 pads of the cluster grid's M2-to-M5 via stacks
where the channel's M5 straps cross its rails. The trunk's new rule is kept, since three times
the minimum width is legal on every layer either way.

The markers were then traced in the merged GDS of the third run. Each lies on a via cell
``VIA_via4_5_216_96_2_1_250_58`` inside the engine's own GDS (cell path ``ser_engine`` /
``VIA_via4_5_...``), not in any shape of the cluster. These are the engine's SRAM grid vias from M4
to M5, which land on the M4 supply rails of the kit's ``fakeregfile_128x64`` abstract. Those rails
are 96 nm tall (``RECT 0.048 0.384 8.312 0.480``), four times M4's minimum width, and each via's M4
pad takes the rail's height. The marker at (2.13, 107.38) um, for example, lies in ``u_engine_sw``
at (1.59, 93.94) um, on a VSS rail of SRAM 0. The first markers' place near the AHB-Lite pins was a
coincidence of the SRAM row's height and the channel.

The engine alone shows none of them: the sign-off draws a black box's LEF pins into the GDS, merges
the pads with the rails, and leaves out markers on those pins as the abstract's own. At the cluster
the SRAMs stand inside the engine's GDS, where their cells are empty (``GDS_ALLOW_EMPTY``), so the
sign-off draws no rails there and judges the pads alone. The same rails break M4.W.3 at the engine
too, where the sign-off waives them as part of the kit's abstract. Nothing in the cluster's scripts
draws these shapes, and the engine's grid can only land on the rails that the kit gives, so the
item stays open as a ``tool:`` row.

``make nested-sram-markers`` (``scripts/nested_sram_markers.py``) stands in. It reads the failing
rules from the cluster's report, and takes every marker of them to an SRAM pin of the rule's layer,
through the engines' places in the cluster's DEF and the SRAMs' places in the engine's DEF. On the
third run's markers it reports ``M4.W.3: 1198 markers on the SRAM pins of their layer, 0
elsewhere``. With one marker added in the channel (``tests/cases/cluster_drc_marker_in_channel.txt``)
it fails with ``not on an SRAM pin: M4.W.3 at (180.000, 112.000)``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - M4.W.3 markers
     - On SRAM pins inside an engine
   * - First (``ser_cluster_learn``)
     - 1,198
     - not traced
   * - Third (8118827)
     - 1,198
     - 1,198

Fourth run, in make signoff
---------------------------

``make signoff`` with ``SIGNOFF_RECORD=1`` on a clean checkout of commit dcdcc65 built both levels,
signed the engine off (its eighth run, ``SIGNOFF PASS``), and then ran this sign-off on the same
engine GDS (sha256 8c7f065e..., recorded by the cluster's stream in ``ser_cluster.gds.sha256``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 799 s
   OPEN  ir           0 of 2 items passed, 2713 s
           fail drop/VDD: 2.9681 % (at most 2), 20.8 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.2274 % (at most 2), 15.6 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4832 s
   OPEN  drc          3 of 4 items passed, 6024 s
           fail rule/M4.W.3: 1198 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ser_cluster (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third run (8118827)
     - Fourth run (dcdcc65)
   * - Setup at SS, hold at FF (``func``)
     - +52.9 ps, +7.5 ps
     - +57.6 ps, +4.0 ps
   * - Hold at FF in ``shift``
     - +4.0 ps
     - +4.0 ps
   * - Power on the workload
     - not counted (engines at 0)
     - 294.1 mW, the engines 4 x 66.81 mW
   * - IR drop, the sign-off's model
     - not counted
     - 2.97% (VDD), 2.23% (VSS), at the engines' centre nodes
   * - M4.W.3 markers in 166 of 828 windows
     - 1,198
     - 1,198, every one on an SRAM rail
   * - ``levels``
     - FAIL (no engine run for the GDS)
     - PASS
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 100%
   * - Mutants, overall and control
     - passed
     - 86.7% (at least 85), 95% (at least 70)
   * - Clock skew, port skew
     -
     - 14.8 ps, 7.7 ps

The order of the runs is kept by ``make signoff`` (``scripts/signoff.sh``): it builds the engine
before it reads the cluster's rules, so that the cluster's stream merges the engine's GDS, and then
checks that the engine GDS on disk is the one that the cluster's stream recorded, and that it does
not change before either run; it holds ``build/checks/signoff.lock`` for the whole run, so that no
second ``make signoff`` can empty the engine's report under the cluster's run. Both streams write
their GDS without time stamps (``flow/gds_timestamps.py``), so the same layout gives the same file:
the engine GDS of this run equals that of a separate build of the same commit. The first attempt at
this run, on commit 303b421, stopped when that check found the cluster streamed with the engines as
empty abstracts, because one make call had read the cluster's rules before the engine's GDS existed.

The own check ``make nested-sram-markers`` stopped on the first try, on the ``open`` status that the
pending list gives a failing check; the fix (commit e2cc735) was cherry-picked into the clean
checkout before the check ran, and it then took all 1,198 markers to SRAM rails.

The cluster's sign-off took 100 minutes at ``-j 6``, most of it DRC (6,024 s).

Fifth run, release bars
-----------------------

``SIGNOFF_RELEASE=1 make signoff`` on a clean checkout of commit 57b0920 rebuilt both levels and ran
this sign-off under the release bars (``--release``, ``-j 6``), after the engine's ninth run
(``SIGNOFF PASS``, 29 checks) on the same engine GDS. The cluster's DEF is the fourth run's
(sha256 d2e70ef3...). Its GDS is new (2c5263c9...): the stream now keeps one copy of each kit cell
that the engine's GDS also holds, where 173 cells had held every shape twice (record *Hand-off
views*). Under the release bars a pending row no longer makes a failure open:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1977 s
           fail drop/VDD: 2.9681 % (at most 2), 20.8 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.2274 % (at most 2), 15.6 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   PASS  sdc          21 of 21 items passed, 3891 s
   PASS  mutants      2 of 2 items passed, 4762 s
   FAIL  drc          3 of 4 items passed, 5481 s
           fail rule/M4.W.3: 1198 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ser_cluster (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The two failures are the ``tool:`` rows, with the fourth run's figures: 2.97% (VDD) and 2.23%
(VSS) at the engines' centre nodes, and the same 1,198 M4.W.3 markers, which ``make
nested-sram-markers`` again took to SRAM rails. Every other figure equals the fourth run's: setup
+57.6 ps at SS, hold +4.0 ps at FF in both modes, power 294.1 mW, coverage 100% and 100%,
mutants 86.7% and 95%, clock skew 14.8 ps, port skew 7.7 ps; ``record`` passed all 19 of its
items against ``runs/signoff.csv``. The run took 85 minutes, most of it DRC. Its console log was
not kept; the lines above were copied from it while the run's build stood.

Sixth run, release 1.0
----------------------

``SIGNOFF_RELEASE=1 make signoff`` on a clean checkout of commit 8302839, on another machine with
an empty build folder, ran this sign-off again under the release bars (``--release``, ``-j 6``)
with sign-off version 1.6d, after the engine's tenth run (``SIGNOFF PASS``, 29 checks) on the
same engine GDS. The cluster's DEF (d2e70ef3...) and GDS (2c5263c9...) are the fifth run's. Both
``tool:`` rows were tried again under this version of the sign-off, and both fail as before:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 669 s
   PASS  lvs          7 of 7 items passed, 1029 s
   PASS  power        4 of 4 items passed, 1626 s
   FAIL  ir           0 of 2 items passed, 2132 s
           fail drop/VDD: 2.9681 % (at most 2), 20.8 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.2274 % (at most 2), 15.6 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   PASS  sdc          21 of 21 items passed, 3362 s
   PASS  mutants      2 of 2 items passed, 4298 s
   FAIL  drc          3 of 4 items passed, 4697 s
           fail rule/M4.W.3: 1198 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (2.13, 107.38) in ser_cluster, ... [open: tool: ...]
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ser_cluster (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Its figures are the fourth and fifth runs': setup +57.6 ps at SS (``egr_ready[1]`` to an order
record count), output setup +116.8 ps at SS, hold +23.1 ps at SS, +10.4 ps at TT and +4.0 ps at FF
in both modes, power 294.1 mW (267.2 mW in the four engines), 55,173 placed cells, coverage 100%
and 100%, mutants 86.7% and 95%, clock skew 14.8 ps, port skew 7.7 ps. ``make
nested-sram-markers`` took all 1,198 markers to SRAM rails again. The run took 78 minutes (4,697
s), most of it DRC and the mutants. The record *Release 1.0* gives the run as a whole.

Seventh run, ECO 1, first configuration
---------------------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit f7b9814 applied metal-only ECO 1
(record *Metal-only ECO 1*) and, after the engine's eleventh run (``SIGNOFF PASS``, 29 checks) on
the ECO'd engine GDS (9031bfbd...), judged the cluster with ``signoff/ser_cluster_eco1.toml``
(``-j 6``, sign-off 1.6d): release 1.0's DEF (d2e70ef3..., written again by the ECO stage) and the
GDS (7d5a3051...) that merges the ECO'd engine. It started at 17:21 and took 74 minutes:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 44 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        45 of 45 items passed, 689 s
   PASS  lvs          7 of 7 items passed, 1069 s
   OPEN  ir           0 of 2 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 4456 s
           note: 193629 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        4 of 8 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL ser_cluster_eco1 (not signed off): 27 passed; failed: goals; open: frozen, ir; not applicable: antenna, rebuilt, faults, record

DRC found no marker beyond stock: M4.W.3 is gone, and the stock markers are release 1.0's
193,629 in the same windows. The frozen check did not run: its start, release 1.0's final DEF, and
the ECO'd cluster's DEF are the same file byte for byte, since the ECO leaves the cluster's
database as it is, and the sign-off refuses to compare a layout with itself. A ``tool:`` row
held it open for this run, but the goals on ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved``, which only the frozen check measures, then had no figure and failed. The
ECO'd cluster's database is now written apart, as a database of the sign-off's format read from
that DEF (``eco/eco1_cluster_db.tcl``), and the configuration reads it, so that the frozen check
compares two files; the ``tool:`` row is gone. The make call was stopped in its flat timing, and
the run was made again (eighth run). Every other figure equals the sixth run's.

Eighth run, ECO 1, release 1.1
------------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit ef31e18 (release 1.1), after the
engine's twelfth run (``SIGNOFF PASS``, 29 checks) on the ECO'd engine GDS (9031bfbd...), judged
the cluster with ``signoff/ser_cluster_eco1.toml`` (``-j 6``, sign-off 1.6d), now on the ECO'd
cluster's database (``build/ser_cluster/eco1/ser_cluster.odb``, read from release 1.0's DEF) and
its GDS (7d5a3051...). It took 70 minutes (4,211 s):

.. code-block:: text

   PASS  frozen       28 of 28 items passed, 445 s
   PASS  slack        45 of 45 items passed, 466 s
   PASS  lvs          7 of 7 items passed, 1026 s
   PASS  power        4 of 4 items passed, 1043 s
   OPEN  ir           0 of 2 items passed, 1530 s
           fail drop/VDD: 2.9681 % (at most 2), 20.8 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.2274 % (at most 2), 15.6 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3986 s
   PASS  drc          3 of 3 items passed, 4211 s
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
           note: 193629 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ser_cluster_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Frozen against release 1.0's final DEF: ports, netlist, clock tree, logic, placement, base
layers, pins, pin order and outline unchanged, and no change on any layer from M1 to Pad;
cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted all 0. DRC: no marker
beyond stock, where release 1.0's run found 1,198 of M4.W.3 in the same windows, and 193,629
stock markers, as many as then. The levels check found the engine's twelfth run (``PASS``) on
the same GDS. The rest are the sixth run's figures: setup +57.6 ps at SS, hold +23.1 ps at SS and
+4.0 ps at FF in both modes, power 294.1 mW, 55,173 placed cells, coverage 100% and 100%, mutants
86.7% and 95%, clock skew 14.8 ps, port skew 7.7 ps, static drop 2.97% (VDD) and 2.23% (VSS) at
the engines' centre nodes, which the ``tool:`` row holds open. The record *Metal-only ECO 1*
gives the run as a whole.

Ninth run, release 1.2
----------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 14b1121 with an empty build folder
built the cluster again around the ECO'd engine (``runs/spine_recovery.rst``) and judged it with
``signoff/ser_cluster.toml``, which now names the ECO'd engine's views and its thirteenth run,
and adds the goals of release 1.2. It took 53 minutes (3,187 s):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  power        4 of 4 items passed, 1227 s
   OPEN  ir           0 of 2 items passed, 1617 s
           fail drop/VDD: 2.9679 % (at most 2), 20.8 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.2266 % (at most 2), 15.6 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 2249 s
   PASS  mutants      2 of 2 items passed, 2966 s
   PASS  drc          3 of 3 items passed, 3187 s
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
           note: 192109 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ser_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

A second draw (``--only drc --seed 2`` with its own ``--out``, on the same build) passed with no
marker beyond stock in 166 other windows and 193,800 stock markers in 15 rules. The ``ir`` row
was tried again on the new layout and gives the same figures at the same nodes,
so it stays a ``tool:`` row. The levels check found the engine's thirteenth run (``PASS``) on the
same GDS (9031bfbd...). Nothing is frozen in this configuration, since the cluster is laid out
anew.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Eighth run (release 1.1, ef31e18)
     - Ninth run (release 1.2, 14b1121)
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +57.6, +1,015.8
     - +32.0, +1,188.2
   * - Hold at SS and FF (ps)
     - +23.1, +4.0
     - +32.1, +5.1
   * - Spine cells placed, cell area (um2)
     - 55,173, 8,023.2
     - 40,813, 6,888.1
   * - Utilization of the core
     - 75.8%
     - 74.4%
   * - Wire length, of it M7 (um); vias
     - 564,916, 53,464; 560,559
     - 542,618, 65,078; 483,547
   * - Power, of it the spine (mW)
     - 294.14, 26.91
     - 291.43, 24.20
   * - Clock skew, port skew (ps)
     - 14.8, 7.7
     - 12.6, 5.0
   * - Static drop at the engines' centre nodes, VDD and VSS
     - 2.97%, 2.23%
     - 2.97%, 2.23%
   * - DRC markers beyond stock; stock markers (166 windows)
     - 0; 193,629 in 17 rules
     - 0; 192,109 in 15 rules
   * - Mutants overall and on control
     - 86.7%, 95%
     - 86.7%, 95%

Setup at SS fell by 25.6 ps. The worst path now starts at ``egr_ready[2]``, whose port buffer has
a hold buffer behind it (``hold7495``, 38.1 ps), and its input delay counts from a gated skid
register's clock, which arrives 72 ps after the capturing register's. The goals of release 1.2
are met: the spine's ``cell_area_um2`` 6,888.1 against at most 7,300, and ``power_mw`` 291.43
against at most 294.14.

Eleventh and twelfth runs, one-word STATUS crossing
---------------------------------------------------

The tenth run was the 1.0625 GHz cluster's in the release run of both grades on commit 13bbbd7
(record *Speed grade 1.125 GHz*). The eleventh and twelfth judged the cluster laid out again for
the register block's one-word crossings (record *STATUS and CTRL crossings*), each in
``SIGNOFF_GRADES=g1062 SIGNOFF_RECORD=1 make signoff``. The eleventh (commit 6437811) failed
``slack`` on ``rst_n``'s removal check at the core reset synchronizer in ``shift`` (-6.3 ps at FF)
besides the open ``ir``. The twelfth (commit 87a4ad0, ``rst_n`` with a delay cell) ended:

.. code-block:: text

   SIGNOFF OPEN ser_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +42.9 ps at SS, hold +8.0 ps, power 291.71 mW, spine cell area 6,887.8 um2, DRC 0 markers
beyond stock (191,558 stock markers in 15 rules, 166 of 828 windows), LVS passes, mutants 86.7%
and 95%, coverage 100% and 100%, ``ir`` 2.97% (VDD) and 2.23% (VSS) at the engines' centre nodes
as in every run since the fourth. The worst setup path now starts at ``ing_valid[0]`` and ends at
a skid entry's clock gate (``ser_cluster_route_paths_1_4.txt``).

Thirteenth run, under the release bars
--------------------------------------

The thirteenth run judged the same 1.0625 GHz layout under the release bars, in
``SIGNOFF_GRADES=g1062 SIGNOFF_RELEASE=1 make signoff`` on commit 8a7d220, which lays the
cluster out again with the same result byte for byte (record *STATUS and CTRL crossings*, section
The release bars). It ended:

.. code-block:: text

   SIGNOFF FAIL ser_cluster (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars ``ir`` fails where other runs leave it open, and the ``record`` check runs
and passed its 19 items against ``runs/signoff.csv``. Every figure equalled the twelfth run's.
The 1.125 GHz grade's cluster (``ser_cluster_g1125``) was signed off on its new layout of commit
8a7d220 in ``make signoff`` on d252705: ``SIGNOFF OPEN``, 28 passed, open ``ir`` alone, setup
+38.8 ps and hold +8.1 ps.

