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

Drops are given against the typical supply of 0.7 V, with the engines at the 78.85 mW of the
engine's fifth sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Layout and model
     - Net
     - Worst spine cell
     - Worst engine node or sink
     - Verdict
   * - M8 every 10 um, node
     - VDD
     - 15.24 mV (2.18%)
     - 36.34 mV (5.19%)
     - comparison
   * - M8 every 10 um, node
     - VSS
     - 19.46 mV (2.78%)
     - 31.05 mV (4.44%)
     - comparison
   * - M8 every 10 um, landings
     - VDD
     - 19.40 mV (2.77%)
     - 24.22 mV (3.46%)
     - FAIL
   * - M8 every 10 um, landings
     - VSS
     - 20.82 mV (2.97%)
     - 23.75 mV (3.39%)
     - FAIL
   * - M8 every 5 um, node
     - VDD
     - 8.89 mV (1.27%)
     - 25.17 mV (3.60%)
     - comparison
   * - M8 every 5 um, node
     - VSS
     - 11.37 mV (1.62%)
     - 18.09 mV (2.58%)
     - comparison
   * - M8 every 5 um, landings
     - VDD
     - 9.92 mV (1.42%)
     - 12.26 mV (1.75%)
     - PASS
   * - M8 every 5 um, landings
     - VSS
     - 11.07 mV (1.58%)
     - 11.70 mV (1.67%)
     - PASS
   * - M8 every 5.4 um, node
     - VDD
     - 8.94 mV (1.28%)
     - 26.12 mV (3.73%)
     - comparison
   * - M8 every 5.4 um, node
     - VSS
     - 12.39 mV (1.77%)
     - 20.16 mV (2.88%)
     - comparison
   * - M8 every 5.4 um, landings
     - VDD
     - 10.24 mV (1.46%)
     - 12.92 mV (1.85%)
     - PASS
   * - M8 every 5.4 um, landings
     - VSS
     - 11.34 mV (1.62%)
     - 12.50 mV (1.79%)
     - PASS

The first four rows are from the layout of 21:18 (engines at 78.92 mW, from an earlier engine run),
the next four from that of commit 4697fc2, and the last four from the present layout (commit
8118827), whose M8 straps stand 5.4 um apart for each net, since at 5 um the 1.6 um straps broke
the kit's 1 um spacing beside wide wires:

.. code-block:: text

   cluster_ir: landings  VDD  spine 10.24 mV  1.46%  engine sinks 12.92 mV  1.85%  PASS, limit 2.0%
   cluster_ir: landings  VSS  spine 11.34 mV  1.62%  engine sinks 12.50 mV  1.79%  PASS, limit 2.0%
   cluster_ir: PASS

With M8 every 10 um, the worst sinks stood on the outer column of landings at the die's edge: for
VSS at x = 9.2 um over the western engines, 33 um from the first column of VSS bumps at 42.3 um,
and for VDD at x = 355.5 um over the eastern engines, 38 um beyond the last column of VDD bumps at
317.3 um. M8 carries that current sideways, and at twice the density it halved the drop there.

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
an engine report at ten times the power, and expects it to fail. The spine's power rests on the
default activity, about twice the workload's, and the engine's on the sign-off's figure for its
SRAMs, 7.35 mW each (the kit view's 5.85 mW and the limits' 1.5 mW, where the specification assumes
1.5 mW), so every figure here is an estimate and most likely high. No run with the workload's
activity for the spine was made.
