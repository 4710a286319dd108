Cluster IR drop at the engine landings
======================================

The specification shares the 3% static drop between the levels: 2% from the bumps to the engine
pins and 1% inside the engine. The engine's own IR check is fed at its M7 landing points, so the drop
along its M6 straps between landings is part of the engine's share. The sign-off command's IR check
at the cluster draws each engine's whole current (about 113 mA) into one node at the engine's centre
instead, and so counts the path from that node out along the engine's M6 supply pins to the
landings a second time. ``make cluster-ir`` runs ``scripts/cluster_ir.tcl``, which measures the
cluster's share as the specification defines it.

What the check models
---------------------

The check reads the routed cluster (``build/ser_cluster/final/ser_cluster.def``) with the engine's
abstract, feeds each net at the bump points of the cluster's sign-off configuration (every point a
1.6 um square on its M9 strap) and uses the sign-off's resistances per square and per cut. It
analyses each net twice:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Engine current
   * - node
     - Each engine draws its power as one instance, as the sign-off check does. This model is
       given for comparison only.
   * - landings
     - The engines are removed from the session. A sink on M7 stands on every M6-to-M7 via of the
       net inside an engine's outline (252 VDD and 234 VSS landings per engine), and each draws the
       engine's power divided by that count. This model is judged against the 2% limit.

The engine's power is ``power_mw`` of the engine's sign-off report (``CLUSTER_IR_ENGINE_REPORT``,
by default ``build/signoff/ser_engine/report.json``). The spine's cells draw their power at TT
with the functional constraints and the timing tool's default activity, which has every input
toggling 0.1 times per clock period. That gives the spine 54 to 57 mW, about twice the 27 mW that
the sign-off finds at the workload's activity, so the spine's share here is an overestimate.
The spine's figure is the analysis's total power less the engines', and the analysis gives its
total to three digits, so the spine's figure is good to about 0.5 mW.

Results
-------

The run used the layout written at 2026-12-20 21:18 UTC and an engine sign-off report of 78.92 mW.
Drops are given against the typical supply of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 26 24

   * - Model
     - Net
     - Worst spine cell
     - Worst engine node or sink
     - Verdict
   * - node
     - VDD
     - 15.24 mV (2.18%)
     - 36.34 mV (5.19%)
     - comparison
   * - node
     - VSS
     - 19.46 mV (2.78%)
     - 31.05 mV (4.44%)
     - comparison
   * - landings
     - VDD
     - 19.40 mV (2.77%)
     - 24.22 mV (3.46%)
     - FAIL
   * - landings
     - VSS
     - 20.82 mV (2.97%)
     - 23.75 mV (3.39%)
     - FAIL

.. code-block:: text

   cluster_ir: landings  VDD  spine 19.40 mV  2.77%  engine sinks 24.22 mV  3.46%  FAIL, limit 2.0%
   cluster_ir: landings  VSS  spine 20.82 mV  2.97%  engine sinks 23.75 mV  3.39%  FAIL, limit 2.0%
   cluster_ir: FAIL 2 of 2 nets over the limit at the landings

Spreading the current over the landings removes about a third of the drop at the engines, but the
cluster's own grid still misses the 2% limit on both nets. The worst sinks stand on the outer
column of landings at the die's edge: for VSS at x = 9.2 um over the western engines, 33 um from
the first column of VSS bumps at 42.3 um, and for VDD at x = 355.5 um over the eastern engines,
38 um beyond the last column of VDD bumps at 317.3 um. You can expect the next change of the grid
to act on these edge strips, where each net has no bump of its own.

Why the check stands in
-----------------------

The sign-off's IR check, on an earlier layout with a landing every 20 um for each net, gave 45.9 mV
on VSS (6.56%) at the engine centre nodes, which were its four worst nodes. Dividing the M6
resistance by ten took that figure to 16.9 mV, so most of it lay along the engine's own M6 pins.
With the engines' power at 0, the spine's own worst drop was 1.04%. The sign-off's figure is
therefore kept as an open item of the tool, and this check reports the cluster's share in its place.

Checks and what went unchecked
------------------------------

``make cluster-ir`` then runs the landings model on VSS with ``tests/cases/ser_engine_report_tenfold.json``,
an engine report at ten times the power, and expects it to fail. The node model above was run on a
later layout than the sign-off's, so its figures differ from the sign-off's by the landings added
since. The spine's power rests on the default activity, and the engine's on the sign-off's estimate
of 1.5 mW per SRAM, so every figure here is an estimate. No run with the workload's activity for the
spine was made.
