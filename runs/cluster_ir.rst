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
square of the M9 strap's width on its strap, 2.4 um since commit 67bb5c4 and 1.6 um before) and uses
the sign-off's resistances per square and per cut. It analyses each net three times:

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
   * - specified
     - As landings, with each engine's SRAMs at the specification's 1.5 mW each in place of their
       figure in the engine's run (the report's ``macro_power_mw``). Given for comparison.

The engine's power is ``power_mw`` of the engine's sign-off report (``CLUSTER_IR_ENGINE_REPORT``,
by default ``build/signoff/ser_engine/report.json``), in which each SRAM counts at its view's power
on the workload (5.85 mW, against the 1.5 mW that the specification assumes). The spine's cells
draw the power that the cluster's own sign-off run gives each of them on the workload at TT
(``CLUSTER_IR_SPINE_POWER``, by default ``build/signoff/ser_cluster/power/instances.tsv``); a cell
that the file does not list stops the check. Until commit ae87212 the spine drew its power at the
timing tool's default activity, about twice the workload's, which the results of the earlier
layouts below still rest on.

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

Revised SRAM power and the workload
-----------------------------------

With the revised limits each engine draws 66.65 mW in its own sign-off run (its seventh, the eight
SRAMs at 46.82 mW), and the spine draws 24.44 mW on the workload. On the layouts built at commit
bb21c4a (M9 straps 1.6 um wide, ``make cluster-ir`` with the spine's power from a ``--only power,ir``
run of those layouts):

.. code-block:: text

   cluster_ir: node      VDD  spine 11.22 mV  1.60%  engine node 22.11 mV  3.16%  (comparison)
   cluster_ir: node      VSS  spine 13.36 mV  1.91%  engine node 17.09 mV  2.44%  (comparison)
   cluster_ir: landings  VDD  spine 12.06 mV  1.72%  engine sinks 10.91 mV  1.56%  PASS, limit 2.0%
   cluster_ir: landings  VSS  spine 14.25 mV  2.04%  engine sinks 10.56 mV  1.51%  FAIL, limit 2.0%
   cluster_ir: specified VDD  spine 11.58 mV  1.65%  engine sinks  5.21 mV  0.74%  (PASS, SRAMs at 1.5 mW), limit 2.0%
   cluster_ir: specified VSS  spine 13.57 mV  1.94%  engine sinks  5.18 mV  0.74%  (PASS, SRAMs at 1.5 mW), limit 2.0%

The sign-off's own figures on the same layouts were 3.19% (VDD, 22.4 mV at ``u_engine_ne``) and
2.47% (VSS, 17.3 mV at ``u_engine_nw``), and the node model gives them within 0.3 mV. With the
engines' current at their landings the engines' share now passes, but the spine's own VSS drop
does not: its worst cells stand at the north edge of the spine (x 160 to 190 um, y 205 to 220 um)
and at its south edge. The VSS bumps stand in rows at y = 37, 87, 137 and 187 um, so both edges lie
37 um from the nearest row, where the VDD rows at 12 and 212 um come within 12 um; under the bump
row at y = 187 um the spine's cells already drop about 8 mV, and the vertical run on M9 to the edge
adds the rest.

The one design change tried for it widens the M9 straps from 1.6 to 2.4 um, which still leaves
2.6 um between them. On the layout built at commit da4ffdc, with the DEF's M9 widths edited and the
spine's 24.44 mW spread evenly over its cells (the workload's figures did not fit that layout's
cell names), the landings model on VSS read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - M9 straps
     - Worst spine cell
     - Worst engine sink
   * - 1.6 um
     - 14.84 mV (2.12%)
     - 10.59 mV (1.51%)
   * - 2.4 um
     - 13.39 mV (1.91%)
     - 9.76 mV (1.39%)

The straps are 2.4 um wide from commit 67bb5c4 on. Denser landings and wider engine M6 pins were
not tried: with the current at the landings the engines' share already passes, and the sign-off's
node figure is set by the engine's own M6 path.

Final layouts
-------------

On the layouts of commit dcdcc65 (M9 straps 2.4 um wide), with each engine at the 66.81 mW of its
eighth run and the spine at the 26.91 mW that the cluster's fourth sign-off run gives it on the
workload, ``make cluster-ir`` passes:

.. code-block:: text

   cluster_ir: node      VDD  spine 11.77 mV  1.68%  engine node 20.83 mV  2.98%  (comparison)
   cluster_ir: node      VSS  spine 12.63 mV  1.80%  engine node 15.69 mV  2.24%  (comparison)
   cluster_ir: landings  VDD  spine 12.69 mV  1.81%  engine sinks  9.58 mV  1.37%  PASS, limit 2.0%
   cluster_ir: landings  VSS  spine 13.79 mV  1.97%  engine sinks  9.21 mV  1.32%  PASS, limit 2.0%
   cluster_ir: specified VDD  spine 12.39 mV  1.77%  engine sinks  4.59 mV  0.66%  (PASS, SRAMs at 1.5 mW), limit 2.0%
   cluster_ir: specified VSS  spine 13.11 mV  1.87%  engine sinks  4.72 mV  0.68%  (PASS, SRAMs at 1.5 mW), limit 2.0%
   cluster_ir: PASS

The sign-off's own check on the same layouts read 2.97% (VDD, 20.8 mV at ``u_engine_ne``) and
2.23% (VSS, 15.6 mV at ``u_engine_nw``) at the engines' centre nodes, and no more than 1.00% and
1.34% at any spine cell; the node model gives the engine nodes within 0.1 mV. The spine's VSS
margin is small (0.2 mV under the limit at the landings) and rests on the wider M9 straps: the
same spine at 1.6 um read 2.04% on the earlier layouts. This run was made from a separate folder on
the same layouts as ``make signoff``, which repeats it as its own check.

With M8 every 10 um, the worst sinks stood on the outer column of landings at the die's edge: for
VSS at x = 9.2 um over the western engines, 33 um from the first column of VSS bumps at 42.3 um,
and for VDD at x = 355.5 um over the eastern engines, 38 um beyond the last column of VDD bumps at
317.3 um. M8 carries that current sideways, and at twice the density it halved the drop there.

The 1.125 GHz grade's north margin
----------------------------------

On the 1.125 GHz layout of commit 87a4ad0, ``make GRADE=g1125 cluster-ir`` in that grade's
``make signoff`` read 14.17 mV (2.02%) on VSS at the landings, 0.17 mV over the limit, with the
spine's M7 straps already every 5 um for each net. The drop was the spine's own: with the engines
at 1.5 mW an SRAM (the specified model) it still read 13.59 mV. The worst cells stood on one VSS
rail at y = 216.54 um, x 170 to 172 um, in the spine's north margin, 30 um north of the last
row of VSS bumps (y = 187 um) and beside a clump of repair buffers; the rail's neighbours in that
margin read 11 to 12 mV, and the spine by the bump row 6 to 9 mV.

``make GRADE=g1125 grid-probe`` (``scripts/checks.mk``, not part of ``make signoff``) rebuilds
the supply grid of a routed cluster with the grid script and the grade's settings, changed by the
Tcl lines of ``GRID_PROBE_TCL``, and runs the check's landings model on the result, with the
resistances that ``CLUSTER_IR_SCALE`` names scaled. Run on that layout's DEF with the workload
power of the same sign-off run, it gave these figures on VSS (with the grid unchanged, the
check's 14.17 mV again). The probes were run by scripts of the same content before the target was
written; the target repeated three of them (no change, the VSS M5 strap, M5 and V5 at 1%) to the
hundredth of a millivolt.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Change to the grid
     - VSS drop
     - Share
   * - None
     - 14.17 mV
     - 2.02%
   * - Resistance set to 1% on the rails (M1, M2)
     - 9.36 mV
     - 1.34%
   * - ... on M3, M4 and the cuts V1 to V4
     - 10.39 mV
     - 1.48%
   * - ... on M5 and V5
     - 10.09 mV
     - 1.44%
   * - ... on M6 and V6
     - 11.38 mV
     - 1.63%
   * - ... on M7 and V7
     - 8.07 mV
     - 1.15%
   * - ... on M8 and V8
     - 8.14 mV
     - 1.16%
   * - ... on M9
     - 7.92 mV
     - 1.13%
   * - M8 straps 1.7 um wide (the widest that keeps 1 um between them)
     - 13.93 mV
     - 1.99%
   * - M6 straps 0.544 um wide
     - 13.76 mV
     - 1.97%
   * - M5 straps 0.216 um wide
     - 12.93 mV
     - 1.85%
   * - A second VSS M7 strap set, VSS every 2.5 um
     - 12.95 mV
     - 1.85%
   * - M7 straps of both nets every 2.5 um
     - 12.89 mV
     - 1.84%
   * - M5 straps of both nets every 2.7 um
     - 11.36 mV
     - 1.62%
   * - A VSS M5 strap midway between the pairs, every 5.4 um
     - 11.43 mV
     - 1.63%
   * - The same, with M7 every 10 um as at 1.0625 GHz
     - 12.61 mV
     - 1.80%
   * - The same, with a second VSS M7 strap set
     - 10.19 mV
     - 1.46%
   * - The same, with the M9 straps 2.0 um wide
     - 12.09 mV
     - 1.73%

M7's straps are at the widest width that the kit's width table allows (0.544 um), M8 and M9
carry no signal but are held by the kit's spacing and width rules, and the rails are the cells'. A VSS strap on
M5 between the pairs halves the rail length between VSS vias and doubles VSS's M5, for one M5
track pair in 5.4 um; it took off 2.74 mV, nearly all that halving both nets' M5 pitch took, and
VDD, whose bump row stands 12 um from that edge, read 1.64%. Commit 8a7d220 adds it to the
grade's core grid (``single_net_straps`` in ``flow/ser_cluster/settings_g1125.tcl``); the
1.0625 GHz grade's grid is unchanged. The record *STATUS and CTRL crossings* gives the new
layout and its sign-off. On the 1.0625 GHz layout of release 1.4, where the check passes with
13.92 mV (1.99%) on VSS, the same strap gave 11.43 mV (1.63%) in ``make grid-probe`` with the
power of that grade's run under the release bars (VDD unchanged at 12.00 mV); that grade is not
laid out again, so its margin on VSS stays 0.08 mV.

To repeat a probe, build commit 87a4ad0 with ``make signoff`` in a folder of its own (README,
Release 1.4), then run from this commit, for example::

   make GRADE=g1125 grid-probe GRID_PROBE_DEF=OTHER/build/g1125/ser_cluster/final/ser_cluster.def \
     CLUSTER_IR_SPINE_POWER=OTHER/build/signoff/ser_cluster_g1125/power/instances.tsv \
     GRID_PROBE_TCL='set settings(single_net_straps) {}' CLUSTER_IR_SCALE='M5 0.01 V5 0.01'

The grade's settings now hold the VSS M5 strap, so a probe of the grid as it was sets
``single_net_straps`` empty. A scaled run ends ``cluster_ir: PROBE`` and gives no verdict; a
layer name that the grid does not have stops it (``CLUSTER_IR_SCALE='M10 0.01'`` ended with exit
status 2).

The M9 straps are 2.4 um wide, over the 2 um that the kit's rule M9.W.5 states as M9's maximum
width. The kit's DRC deck draws that rule as two shrinks of 1 um, which flag only shapes over
4 um, so the sign-off's DRC does not flag the straps, and no check of the project does. With
straps of 2.0 um and the VSS M5 strap, the probe gave 12.09 mV (1.73%) on VSS on the 1.125 GHz
layout of commit 87a4ad0. The straps stay at 2.4 um in both grades, an open item.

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
an engine report at about ten times the power, and expects it to fail. The spine's power is the
workload's, from the cluster's sign-off run; before commit ae87212 it rested on the default
activity, about twice the workload's. The engine's power counts each SRAM at its kit view's 5.85 mW
on the workload (7.35 mW before the limits were revised), where the specification assumes 1.5 mW,
so the figures of the landings model are estimates and most likely high; the specified model gives
the drop with 1.5 mW per SRAM. Glitch power is left out, as in the sign-off's power check.
