The make signoff run of commit dcdcc65
======================================

``SIGNOFF_RECORD=1 make signoff`` ran on a clean checkout of commit dcdcc65 (empty ``build/``) from
03:48 to 06:51 on 2026-12-21, 183 minutes in all. It built both levels, signed off the engine and then the
cluster on the same engine GDS, and ran the project's own checks. Before the own checks began, commit
e2cc735 was cherry-picked into the checkout: ``make nested-sram-markers`` had stopped on the
``open`` status that the pending list gives the cluster's failing DRC check, and the commit lets it
read that status. No other file changed during the run.

.. code-block:: text

   === signoff: summary
   info  engine GDS 8c7f065e7e36652482666e2cbbad28605f17ae1e51bbae7ca2fb089a3ef769c7
   ok    ser_engine: SIGNOFF PASS ser_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   open  ser_cluster: SIGNOFF OPEN ser_cluster (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat_timing
   ok    clock_targets
   ok    cluster_ir
   ok    cluster_drc_markers
   ok    floorplan
   ok    scan_shift
   ok    four_state
   signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending

The own checks' lines:

.. code-block:: text

   cluster_ir: landings  VDD  spine 12.69 mV  1.81%  engine sinks  9.58 mV  1.37%  PASS, limit 2.0%
   cluster_ir: landings  VSS  spine 13.79 mV  1.97%  engine sinks  9.21 mV  1.32%  PASS, limit 2.0%
   cluster_ir: specified VDD  spine 12.39 mV  1.77%  engine sinks  4.59 mV  0.66%  (PASS, SRAMs at 1.5 mW), limit 2.0%
   cluster_ir: specified VSS  spine 13.11 mV  1.87%  engine sinks  4.72 mV  0.68%  (PASS, SRAMs at 1.5 mW), limit 2.0%
   nested_sram_markers: M4.W.3: 1198 markers on the SRAM pins of their layer, 0 elsewhere
   scan_shift: PASS (ser_engine, ser_cluster)
   four_state: PASS (ser_engine rtl, ser_engine synth, ser_cluster rtl, ser_cluster synth)

Flat timing and the clock targets gave the same tables as run J of the record *Flat timing and
clock targets*, which a separate build of the same commit had made. Every own check also rejected
its bad inputs. The two open items are the ``tool:`` rows of ``signoff/pending``. Their records are
*Cluster sign-off* (fourth run) and *Cluster IR drop at the engine landings*.

The engine's figures and the cluster's were written to ``runs/signoff.csv``. A release run of the
engine (``--release``) on the same GDS passed with 29 checks (*Engine sign-off*). The cluster's
release run was not made.

The release run of commit 8302839
---------------------------------

``SIGNOFF_RELEASE=1 make signoff`` ran on a clean checkout of commit 8302839 with an empty build
folder, on another machine, from 11:09:40 to 13:45:42 on 2026-12-21 (2:36:02, 11.4 GB at most,
exit 0 from make). It built both levels to GDS in 11 minutes, judged the engine (tenth run) and
the cluster (sixth run) under the release bars with sign-off version 1.6d, and ran every own check.
No file of the checkout changed during the run. Its summary:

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

The engine's GDS, the cluster's DEF and every own check's figures equal those of the run of
dcdcc65 above: flat timing gave run J's tables, the clock targets 492.1 ps of insertion at SS with
39.1 ps of skew (20.7 ps at FF), and ``make cluster-ir`` 1.81% (VDD) and 1.97% (VSS) at the
spine with the current at the landings. Every own check rejected its bad inputs again. The two
failures are the ``tool:`` rows of ``signoff/pending``; the record *Release 1.0* gives the run as
a whole. The same command on commit 57b0920, from 07:49 to 10:48 on the same day on the earlier
machine, had ended with the same verdicts; its console log was not kept.
