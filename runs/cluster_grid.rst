Cluster power grid
==================

The cluster's grid repeats the engine's rails and M5 and M6 straps in the spine, the channels and
the margins, and adds M7, M8 and M9 over the whole die. M9 straps of 1.6 um repeat every 10 um for
each net, VDD and VSS 5 um apart, so that every 16 um bump pad covers one strap of its own net, and
M8 follows the bump rows alike. The M6 to M7 cuts stand 78 nm apart and the M8 to M9 cuts 114 nm,
beyond pdngen's default, which breaks the kit's via spacing.

Changes after the first sign-off runs
-------------------------------------

Two changes followed the sign-off runs of both levels:

* The engine's sign-off found 2.35% of VSS drop at its SRAM 0, 13 um from the nearest VSS landing,
  since each net landed only every 20 um. The landing straps now alternate every 5 um, so each net
  lands every 10 um and within 7 um of each end of the engine, and the engine's drop fell to 0.71%
  (``runs/engine_signoff.rst``, fifth run).
* ``make cluster-ir`` (``runs/cluster_ir.rst``), with each engine's current spread over its
  landings, gave 3.46% on VDD and 3.39% on VSS, worst on the outer landings at the die's west and
  east edges, up to 42 um from a bump column of the same net. The M8 straps carry that current
  sideways, and at 5 um for each net (10 um before) the same check gave 1.75% and 1.67%. At 5 um
  the 1.6 um straps stood 0.9 um apart, where the kit asks 1 um beside wires over 1 um wide, and
  the router reported 88 spacing violations on the supply nets, so the pitch is now 5.4 um
  (``runs/cluster_ir.rst`` gives that grid's figures).

The rest of this record describes the first grid.

Landings on the engines
-----------------------

Over each engine, M7 straps of 0.544 um alternate VDD and VSS every 10 um, so each net lands on the
engine's M6 straps every 20 um. The set is centred on the engine, which makes it the same under
mirroring, and every engine sees its landings at the same places in its own coordinates. The grid
stage checks that the M6 to M7 vias of all four engines agree and lists them in
``build/ser_cluster/reports/engine_landings.txt``. With the engine 137.322 um wide there are 234
landings: VDD straps at 8.661 um and every 20 um to 128.661 um, VSS straps at 18.661 um and every
20 um to 118.661 um, from the engine's origin, each crossing all 18 M6 straps of its net. The
procedure ``landing_centers`` in ``flow/ser_cluster/layout.tcl`` gives these positions for any engine
width, for the engine's own IR check. The first check ran with the strap offset read as an edge
rather than a centre, and stopped the stage:

.. code-block:: text

   FLOW ERROR: the landings on u_engine_nw differ from those on u_engine_ne

Bumps and the drop estimate
---------------------------

``flow/ser_cluster/bumps.tcl`` writes the bump sources of the sign-off configuration from the die
size (``make cluster_bumps``). VDD and VSS bumps form a checkerboard at 25 um, centred on the die,
with VDD at the corners: 35 VDD and 28 VSS bumps, each fed at eight points, 2 um apart, along its
strap under the pad. The finish stage estimates the static drop with the same bumps as 16 um
sources, the engines at 45.8 mW each (eight SRAMs at 1.5 mW and 33.8 mW of cells at the default
activity, from the routed engine's own power report) and the spine's cells at the default activity.
M8 and M9 take the extraction rules' resistance there, since the platform gives them none.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run, at SS (0.63 V)
     - Power (mW)
     - VDD (mV)
     - VSS (mV)
   * - Bumps from the die's corner, spine M7 every 20 um, engines at 20 mW
     - 125
     - 20.8
     - 14.1
   * - Bumps centred on the die
     - 126
     - 14.1
     - 15.5
   * - Engines at 45.8 mW
     - 229
     - 14.5
     - 19.6
   * - Spine M7 every 10 um (final)
     - 229
     - 11.5
     - 15.7

With the bumps from the die's corner, the top VDD row stood at 175 um and the spine's north part was
49 um from it. Centring the checkerboard put a VDD row at 212 um. The worst drop then sat in the north
of the spine, where the ingress skid buffers and dispatch are densest, and doubling the spine's M7
straps took it from 14 to about 10 mV. In the final run the worst spine cell drops 10.8 mV on VDD
and 12.5 mV on VSS (1.7% and 2.0% of 0.63 V, 1.5% and 1.8% of the typical 0.7 V). Wider M8 and M9
straps (2.0 um) gained another 1 to 2 mV in a trial but pass the 1.805 um width above which the kit asks
for two cuts, so they were left at 1.6 um.

The analysis draws each engine's current at one node at its centre, which overstates the drop there:
up to 11.5 mV on VDD and 15.7 mV on VSS. These figures rest on default activity and an SRAM power
estimate, so they are estimates. The sign-off's IR check at the workload's power has not been run.
