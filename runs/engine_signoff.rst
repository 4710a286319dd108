Engine sign-off
===============

The engine passes its whole sign-off, also under the release bars (ninth and tenth runs, below;
the tenth is the one that release 1.0 rests on). The eighth run is the engine's part of ``make signoff`` on a
clean checkout of commit dcdcc65, under budget revision 2 and with the outline held at its RTL-freeze
width, and ends in ``SIGNOFF PASS ser_engine: 28 passed`` (``--record``, 15 figures written to
``runs/signoff.csv``). Before revision 2, the fifth run on commit ab4fb6a had passed too.

The first three runs, with ``--out build/signoff/ser_engine_full``, took the engine as the flow
first finished it, after the fixes below, and once more after the clock tree lost its skew bound.
The fourth and fifth follow the first flat timing of both levels (``runs/engine_budget.rst``). Each
run took 27 to 34 minutes. Paths through the SRAMs rest on their typical-only view, and their figures
are estimates.

First run
---------

The first run passed 24 checks and failed ``electrical``, ``slack``, ``ir`` and ``record``:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between: evt_error, evt_message, in_ready, out_ready, out_valid and 1 more
   fail output_hold/func/FF: -0.031581 ns (at least 0), rst_n to evt_message; 30 of 273 endpoints miss, by 0.1717 ns in all
   fail hold/func/FF: -0.002232 ns (at least 0), out_ready to u_drain.fifo_count_q[2]$_SDFF_PP0_/D; 2 of 15235 endpoints miss
   fail drop/VDD: 1.7817 % (at most 1), 12.5 mV at u_bufmem.g_sram[1].u_sram.u_macro (32.206, 78.192)
   fail drop/VSS: 1.9473 % (at most 1), 13.6 mV at u_bufmem.g_sram[1].u_sram.u_macro (32.206, 77.808)

Every port now gets a buffer before the clock tree. Besides the electrical check, the output buffers
lengthen the short paths to the outputs, and the 26 output ends that missed hold at FF by a few ps,
along with the two ``out_ready`` ends, now meet it. The flow's timer had read those output ends as met
by about 30 ps (see the note on timing in the tools' README). One new end, from ``in_valid``, misses
instead.

The drop ran along the M6 straps from the landings and through the SRAM straps into the SRAMs' rails.
The M6 straps went from 0.288 to 0.544 um and the SRAM straps from 0.12 to 0.216 um, the widest that
the layers allow. With landings every 10 um for both nets, which the spine's straps briefly had, that
grid dropped 0.93%. On the cluster's landings (below) it drops 2.35%. Halving the pitch of the core's
M5 straps and of the SRAM straps as well took that only to 2.24%, so it was not kept.

Later runs
----------

The second run passed 25 checks and failed ``slack``, ``ir`` and ``record``. The third, on the
engine as it now stands, passes the same 25 checks, and with the rows of ``signoff/pending`` its
verdict is ``SIGNOFF OPEN``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - First run
     - Second run
     - Third run
     - Limit
   * - Setup slack, SS (ps)
     - +11.6
     - +1.2
     - +10.5
     - 0
   * - Hold slack, FF (ps)
     - -31.6
     - -22.0
     - -21.8
     - 0
   * - Hold ends missing, all modes and corners
     - 76
     - 18
     - 18
     - 0
   * - Ports without a buffer
     - 6
     - 0
     - 0
     - 0
   * - IR drop, VDD (%)
     - 1.78
     - 0.89
     - 0.89
     - 1
   * - IR drop, VSS (%)
     - 1.95
     - 2.35
     - 2.35
     - 1
   * - Clock slew at TT (ps)
     -
     - 32.4
     - 30.7
     - 60
   * - Clock skew (ps)
     -
     - 23
     - 19
     -
   * - Port register spread, SS (ps)
     -
     - 9.9
     - 8.8
     - 47
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power at TT (mW)
     - 78.6
     - 78.9
     - 78.9
     -

The landings of the first run stood every 20 um for both nets from about 2 um, as the spine's M7
straps then lay. The later runs take the cluster's landing straps, VDD every 20 um from 8.7 um and
VSS every 20 um from 18.7 um, so no VSS landing stands within 13 um of SRAM 0 at the west end.

Fourth and fifth runs
---------------------

Three changes came between the third and the fourth run:

* The cluster's M7 landings stand every 10 um for each net, so both nets land within 7 um of each
  end of the engine, and ``make power-sources`` wrote the 252 VDD and 234 VSS landing points into
  ``signoff/ser_engine.power.toml``.
* Budget revision 1 takes 50 ps as the earliest arrival of ``in_*``, ``out_ready`` and ``rst_n``,
  which come from spine registers and arrived at least 98 ps late in every context of the first flat
  timing. The hold delay on the inputs went with it, and setup at SS rose from +10.5 to +27.5 ps.
* Synthesis keeps the clock gate wrappers as written.

The fourth run (``--record``) passed every check but three rows of ``signoff/pending`` that nothing
failed under any more, which the sign-off fails as stale:

.. code-block:: text

   fail pending/output_hold/*: nothing fails under the pending row ser_engine:slack:output_hold/*: remove the row
   fail pending/hold/*: nothing fails under the pending row ser_engine:slack:hold/*: remove the row
   fail pending/drop/VSS: nothing fails under the pending row ser_engine:ir:drop/VSS: remove the row
   SIGNOFF FAIL ser_engine (not signed off): 25 passed; failed: ir, slack, record

With the rows removed, the fifth run passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 336 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1517 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ser_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Third run
     - Fifth run
     - Limit
   * - Setup slack, SS (ps)
     - +10.5
     - +27.5
     - 0
   * - Hold slack, FF (ps)
     - -21.8
     - +8.1
     - 0
   * - IR drop, worst net (%)
     - 2.35
     - 0.71 (4.96 mV)
     - 1
   * - Clock skew (ps), clock slew at TT (ps)
     - 19, 30.7
     - 19.8, 34.1
     - -, 60
   * - Synthesized cells, placed cells
     - 25,644
     - 25,510, 30,577
     - about 26,000
   * - Power at TT (mW), of it in the SRAMs
     - 78.9
     - 78.9, 58.8
     -
   * - Mutants caught, all and control (%)
     - 93.3, 95.0
     - 93.3, 100
     - 
   * - Lines and branches covered (%)
     - 100, 100
     - 100, 100
     - 90, 90
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0 (19,397 stock markers in 10 rules)
     - 0, 0

Misses of the third run
-----------------------

``rst_n`` gates ``in_ready``, ``out_valid``, ``evt_message`` and ``evt_error`` in the RTL, so each is a
path from an input port to an output port through one gate. Both budgets have a minimum of 0 from the
mean clock arrival, and the reference pin gets no reconvergence credit, so hold needs the 50 ps
latency window and the derates on the tree in delay: 21.8 ps more at FF than the paths have. Setup at
SS leaves 55 to 61 ps on the same paths (250 ps in, 470 ps out). A delay of 22 ps at FF would take
about 40 ps of that at SS, so the sign-off's figures leave room for it. The flow's timer reads these
paths about 20 ps worse on both sides (see the tools' README), finds no room, and takes its hold
cells back. A fixed delay on the four gates' ``rst_n`` inputs was not tried. The interface specifies
``evt_message`` from a flop, so the RTL can take ``evt_message`` and ``evt_error`` off this path,
and room in the budget of ``rst_n`` would settle ``in_ready`` and ``out_valid``.

In the second run ``in_valid`` missed hold at ``u_ingress.ready_q`` by 8.9 ps at FF. Its short and long
paths end in the same gate, and the 13.8 ps of setup at SS was about what the hold delay would take.
With the third tree that end meets hold, and ``out_ready`` misses at ``u_drain.credit_q[2]`` by 0.4 ps
instead: the flow repairs hold before detailed routing with a 10 ps margin, and routing took about 12
ps of it there. A hold repair on the routed engine would close it, and the flow has none yet.

Each SRAM draws 7.35 mW in the IR check: 5.85 mW of internal power from the kit's Liberty view plus
the 1.5 mW that the limits add to every instance. The specification assumes 1.5 mW per SRAM. The
eight SRAMs thus give 58.8 of the engine's 78.9 mW, and the worst drop is at the SRAM node farthest
from a VSS landing.

These misses are closed in the fourth and fifth runs by the budget and the landings above, not by a
hold repair on the routed engine or a change of the RTL. The SRAMs still drew 7.35 mW each in the
IR check of the fourth and fifth runs; the revised limits count them at 5.85 mW from the seventh run
on.

Seventh run, on budget revision 2
---------------------------------

The seventh run, ``signoff run signoff/ser_engine.toml -j 6`` on the engine built at commit bb21c4a
under budget revision 2 (``runs/engine_budget.rst``), passed 27 checks and failed two:

.. code-block:: text

   fail die_area_um2: 13130 (at most 13125)
   fail power_mw: 66.648, recorded as 78.851 (within 1.58)

Its figures: setup +30.2 ps at SS and hold +9.1 ps at FF (+14.5 ps at SS), static drop 0.62%
(4.35 mV), power 66.65 mW with the eight SRAMs at 46.82 mW (5.85 mW each, their view's power on the
workload, now that the limits no longer add 1.5 mW to each), 0 DRC markers beyond stock, mutants
93.3%. The record differed only in power, which the revised limits lowered. The die had grown by two
sites, because the outline followed the cells of the netlist at 54% and the netlist had changed with
the constraints. The engine's width is now held at its RTL-freeze figure of 137.268 um
(``flow/ser_engine/settings.tcl``), where the cells fill 54.0% of the core (commit ac1da42), and
the cluster was rebuilt around it. The eighth run is part of ``make signoff`` (below).

Eighth run, in make signoff
---------------------------

``make signoff`` with ``SIGNOFF_RECORD=1`` on a clean checkout of commit dcdcc65 built both levels
and ran this sign-off first, on the engine GDS of sha256 8c7f065e..., which the cluster's stream
then merged:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 254 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ser_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifth run (ab4fb6a, revision 1)
     - Eighth run (dcdcc65, revision 2)
   * - Setup at SS, worst hold (all corners)
     - +27.5 ps, +8.1 ps
     - +47.0 ps, +7.5 ps (at SS; +7.8 ps at FF)
   * - Static drop
     - 0.71% (4.96 mV)
     - 0.72% (5.07 mV)
   * - Power (SRAMs)
     - 78.85 mW (58.8 mW, 7.35 mW each)
     - 66.81 mW (46.82 mW, 5.85 mW each)
   * - Die area
     - 13,120 um2
     - 13,120 um2 (goal at most 13,125)
   * - Placed cells, cells at synthesis
     - not recorded, 25,510
     - 30,786, 25,603
   * - DRC markers beyond stock
     - 0
     - 0 (19,018 stock markers)
   * - Mutants, overall and control
     - 93.3%, 100%
     - 93.3%, 100%
   * - Clock latency and skew
     -
     - 467.8 ps, 20.5 ps

The run took 25 minutes at ``-j 6``. The SRAM's view is typical only, and its power is the view's
own on the workload, so the figures through it are estimates.

Release run
-----------

``signoff run signoff/ser_engine.toml --release -j 4 --out build/signoff/ser_engine_release`` on the
same engine (built at commit dcdcc65 in another folder; its GDS has the same sha256, 8c7f065e...),
after the eighth run's figures were recorded, applies the release bars, under which nothing may be
open:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ser_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Ninth run, release bars
-----------------------

``SIGNOFF_RELEASE=1 make signoff`` on a clean checkout of commit 57b0920 built the engine again and
judged it under the release bars (``--release``, ``-j 6``), on a GDS with the same sha256
(8c7f065e...) as the eighth run's. It took 30 minutes and gave the eighth run's figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 325 s
   PASS  drc          3 of 3 items passed, 1719 s
   PASS  ir           2 of 2 items passed, 1727 s
   PASS  mutants      2 of 2 items passed, 1812 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ser_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +47.0 ps at SS, hold +7.5 ps at SS and +7.8 ps at FF, static drop 0.72% (5.07 mV), power
66.81 mW, die 13,120 um2, 30,786 placed cells, no DRC marker beyond stock, mutants 93.3% and 100%.
This run's console log was not kept.

Tenth run, release 1.0
----------------------

``SIGNOFF_RELEASE=1 make signoff`` on a clean checkout of commit 8302839, on another machine with
an empty build folder, built the engine again and judged it under the release bars (``--release``,
``-j 6``) with sign-off version 1.6d. The engine GDS has the same sha256 (8c7f065e...) as the
eighth and ninth runs'. It took 23 minutes (1,366 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 390 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1273 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  sdc          20 of 20 items passed, 1366 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ser_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are the eighth run's: setup +47.0 ps at SS, hold +7.5 ps at SS and +7.8 ps at FF,
static drop 0.72% (5.07 mV), power 66.81 mW (46.82 mW in the SRAMs), die 13,120 um2, 30,786
placed cells, 0 router violations, no DRC marker beyond stock (19,018 stock markers in the 36
windows drawn), mutants 93.3% and 100%, clock skew 20.5 ps, port skew 10.6 ps. The record
*Release 1.0* gives the run as a whole.

Eleventh run, ECO 1
-------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit f7b9814, on the build of release
1.0 (its stamps found every layout stage's inputs unchanged, so no stage of either level ran
again; the engine's views and both streams were written again, with the same contents), applied
metal-only ECO 1 (record *Metal-only ECO 1*) and judged the ECO'd engine with
``signoff/ser_engine_eco1.toml`` (``-j 6``, sign-off 1.6d). That configuration is this one with
the ECO'd DEF and GDS, a ``[frozen]`` table against release 1.0's final DEF, and the ECO's own
goals. The ECO'd GDS has sha256 9031bfbd...; the run started at 16:35 and took 25 minutes
(1,501 s):

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 148 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  power        3 of 3 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ser_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen: ports, netlist, clock tree, logic, placement, base layers, pins, pin order and outline
unchanged, and no change on M1, V1, M2, V2, M3, V3, V5, M6, V6 or M7; cells_added,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 2 (VDD and VSS). Goals: 0 DRC
markers beyond stock, 19,018 stock markers (at most release 1.0's 19,018), and no cell added,
removed, resized or moved. Static drop 0.725% on VDD (5.075 mV at ``clkbuf_sram_4``, against
5.074 mV in the tenth run) and 0.621% on VSS (4.34 mV, as before); power 66.81 mW. The timing
figures are the tenth run's: setup +47.0 ps at SS, +111.0 ps at FF; hold +7.5 ps at SS and
+7.8 ps at FF, since the netlist and parasitics are the same files.

Twelfth run, ECO 1, release 1.1
-------------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit ef31e18 (release 1.1), on the same
build, took the ECO'd engine database from a ``make eco1`` on the same build two minutes earlier
at this commit's files, streamed it again (the same GDS, 9031bfbd...) and judged the ECO'd engine
with the same configuration. It took 29 minutes (1,742 s), beside an integration run on eight
threads:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 190 s
   PASS  slack        36 of 36 items passed, 621 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  power        3 of 3 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ser_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the eleventh run's: frozen with cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 2; 0 DRC markers beyond stock (19,018 stock); static drop 0.725%
(5.075 mV) on VDD and 0.621% (4.34 mV) on VSS; power 66.81 mW; setup +47.0 ps at SS and
+111.0 ps at FF; hold +7.5 ps at SS and +7.8 ps at FF; 30,786 placed cells; mutants 93.3% and
100%; clock skew 20.5 ps, port skew 10.6 ps. The record *Metal-only ECO 1* gives the run as a
whole.

Thirteenth run, ECO 1, release 1.2
----------------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 14b1121 (release 1.2) with an
empty build folder built the engine from its RTL with release 1.0's scripts, applied ECO 1 and
judged the ECO'd engine with the same configuration. The engine's final DEF (168d9830...) and GDS
(8c7f065e...) came out as release 1.0's, byte for byte, and the ECO'd GDS as release 1.1's
(9031bfbd...). The run took 19 minutes (1,163 s), beside a partial sign-off of the cluster on six
threads:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 166 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1163 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ser_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the twelfth run's: frozen with cells_added and cells_moved 0 and nets_rerouted
2; 0 DRC markers beyond stock (19,018 stock); static drop 0.725% (5.075 mV); power 66.81 mW;
setup +47.0 ps at SS and +111.0 ps at FF; hold +7.5 ps at SS and +7.8 ps at FF; 30,786 placed
cells; mutants 93.3% and 100%; clock skew 20.5 ps.

Not run
-------

The flat timing of the engine in the cluster, its boundary slack against these figures and the
IR drop from the bumps through the cluster are not part of this sign-off; ``runs/flat_timing.rst``
and ``runs/cluster_ir.rst`` give them.
