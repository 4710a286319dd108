Release 1.0
===========

Release 1.0 is commit cc7022e. The design is not signed off: the engine passes its
whole sign-off under the release bars, and the cluster's ends with two failures under those bars,
``ir`` and ``drc``, which are the two ``tool:`` rows of ``signoff/pending``. Each has a check of the
project's own standing in for it, and both stand-ins pass.

The run
-------

``SIGNOFF_RELEASE=1 make signoff`` ran on a clean checkout of commit 8302839 with an empty build
folder, from 11:09 to 13:45 on 2026-12-21, 156 minutes in all, at the default of six
threads for each sign-off run and with sign-off version 1.6d. It built both levels to GDS, judged
the engine and then the cluster with ``signoff run ... --release`` on the same engine GDS, and ran
the project's own checks. ``make handoff-readback``, which builds the hand-off first, then ran on
the same build and commit (record *Hand-off views*). The commits after 8302839 change documents
and run records only.

The layouts of this run are those of the closure's ``make signoff`` of commit dcdcc65 (record
*The make signoff run of commit dcdcc65*): the engine GDS (sha256 8c7f065e...) and the cluster's
DEF (d2e70ef3...) are the same files. The cluster's GDS (2c5263c9...) is the one that the first run
under the release bars, on commit 57b0920, wrote too, and differs from dcdcc65's (afa74486...) in that the
stream now writes each kit cell that the engine's GDS also holds with one copy of its shapes,
where 173 of them had held every shape twice (``flow/gds_merge.py``). The run on 57b0920 ended
with the same verdicts and figures (engine ninth and cluster fifth sign-off runs); its console
log was not kept, so this record rests on the run of 8302839.

Summary of the run:

.. code-block:: text

   === signoff: summary
   info  engine GDS 8c7f065e7e36652482666e2cbbad28605f17ae1e51bbae7ca2fb089a3ef769c7
   ok    ser_engine: SIGNOFF PASS ser_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ser_cluster: SIGNOFF FAIL ser_cluster (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults (exit 1), under the release bars
   ok    flat_timing
   ok    clock_targets
   ok    cluster_ir
   ok    cluster_drc_markers
   ok    floorplan
   ok    scan_shift
   ok    four_state
   signoff: FAIL under the release bars, which admit no open item; the design is not released

Engine, under the release bars (record *Engine sign-off*, tenth run):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 390 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1273 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ser_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cluster, under the release bars (record *Cluster sign-off*, sixth run):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 669 s
   PASS  lvs          7 of 7 items passed, 1029 s
   FAIL  ir           0 of 2 items passed, 2132 s
           fail drop/VDD: 2.9681 % (at most 2), 20.8 mV at u_engine_ne (290.52, 167.401) [open: tool: ...]
           fail drop/VSS: 2.2274 % (at most 2), 15.6 mV at u_engine_nw (69.174, 166.761) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4298 s
   FAIL  drc          3 of 4 items passed, 4697 s
           fail rule/M4.W.3: 1198 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ser_cluster (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The own checks, with the lines of flat timing, the clock targets and the floorplan condensed from
their reports' tables (``build/checks/signoff_own_*.log``):

.. code-block:: text

   flat_timing: PASS func at SS             setup 49.2 ps, hold 11.1 ps
   flat_timing: PASS func at FF             setup 274.0 ps, hold 3.6 ps
   flat_timing: PASS shift at SS            setup 999.2 ps, hold 9.5 ps
   flat_timing: PASS shift at FF            setup 1499.8 ps, hold 3.3 ps
   clock_targets: Skew over 38602 registers: 39.1 ps at SS (latest sink 492.1 ps), 20.7 ps at FF
   cluster_ir: landings  VDD  spine 12.69 mV  1.81%  engine sinks  9.58 mV  1.37%  PASS, limit 2.0%
   cluster_ir: landings  VSS  spine 13.79 mV  1.97%  engine sinks  9.21 mV  1.32%  PASS, limit 2.0%
   nested_sram_markers: M4.W.3: 1198 markers on the SRAM pins of their layer, 0 elsewhere
   floorplan: engine utilization 54.0% placed; cluster 359.7 x 224.1 um, 1.605 to 1; channels 10.79 um; SLVT 0 of 147458 cells
   scan_shift: PASS (ser_engine, ser_cluster)
   four_state: PASS (ser_engine rtl, ser_engine synth, ser_cluster rtl, ser_cluster synth)

Before and after
----------------

The first full pass is each level's first whole sign-off run: the engine's on the engine as the
flow first finished it (record *Engine sign-off*, First run) and the cluster's after the first
engine sign-offs (record *Cluster sign-off*, First run), and flat timing run E, the last of the
first flat timing runs B to E (record *Flat timing and clock targets*). Release 1.0 is the run
above; its flat timing equals run J's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First full pass
     - Release 1.0
   * - Engine verdict
     - ``FAIL``, 24 passed; failed ``electrical``, ``slack``, ``ir``, ``record``
     - ``SIGNOFF PASS``, 29 passed, release bars
   * - Engine setup at SS, hold at FF (ps)
     - +11.6, -31.6
     - +47.0, +7.8 (worst hold +7.5, at SS)
   * - Engine hold ends missing, ports without a buffer
     - 76, 6
     - 0, 0
   * - Engine static drop, VDD and VSS (limit 1%)
     - 1.78%, 1.95%
     - 0.72% (5.07 mV), worst of the two
   * - Engine power at TT (each SRAM)
     - 78.6 mW (7.35 mW)
     - 66.81 mW (5.85 mW)
   * - Cluster verdict
     - ``FAIL``, 21 passed; failed ``structure``, ``crossings``, ``ir``, ``drc``, ``slack``;
       ``levels`` open
     - ``FAIL``, 28 passed; failed ``ir``, ``drc``, both ``tool:`` rows
   * - Cluster unread inputs unlisted, crossings unlisted
     - 39, 1,475
     - 0, 0
   * - Cluster output setup at SS (ps)
     - -512.4 (``rst_n`` to ``egr_valid[3]``)
     - +116.8
   * - Cluster static drop, VDD and VSS, at the engines' centre nodes (limit 2%)
     - 4.60%, 6.56%
     - 2.97%, 2.23% (``tool:`` row)
   * - Cluster drop at the engines' landings, VDD and VSS (``make cluster-ir``)
     - not built
     - 1.81%, 1.97%
   * - Cluster M4.W.3 markers
     - 1,198
     - 1,198, every one on an SRAM rail (``tool:`` row)
   * - Flat timing, ``func``: setup at SS, setup at FF, hold at FF (ps)
     - -562.1, -88.9, +5.3 (run E)
     - +49.2, +274.0, +3.6
   * - Kit cells with every shape twice in the cluster's GDS
     - 173 (before commit 109d409)
     - 0

What is open
------------

* The cluster's IR check (``ser_cluster:ir:drop/*``, a ``tool:`` row): 2.97% (VDD) and 2.23%
  (VSS) at the engines' centre nodes, against 2%. ``make cluster-ir`` stands in and passes, at
  1.81% and 1.97% with the current at the landings. The VSS figure leaves 0.2 mV of margin.
* The cluster's M4.W.3 markers (``ser_cluster:drc:rule/M4.W.3``, a ``tool:`` row): 1,198 in the 166
  of 828 windows drawn, each on an SRAM rail inside an engine (``make nested-sram-markers``).
* Estimates: the SRAM's typical-only view (a 10% derate stands for its slow and fast views), each
  SRAM's power at its view's 5.85 mW where the specification assumes 1.5 mW, one extraction for
  every corner, and hold at FF of +3.3 to +4.0 ps at the cluster (integration guide, What is open).
* The hand-off views were read back with OpenROAD, Python and KLayout on this machine only
  (record *Hand-off views*).
