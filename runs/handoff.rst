Hand-off views
==============

``make handoff`` collects the views of the engine and the cluster into ``build/handoff/`` and
lists each file with its sha256 and the commit in ``build/handoff/MANIFEST``. It reads the
finished layouts of both levels as they stand and never routes a level again. The engine's
Liberty and LEF come from the flow's abstract targets (``make abstract``), which it brings up to
date first. It writes the SPEF files of every corner and the cluster's LEF from the finished
databases in one layout session for each level, at 4 threads. A missing or empty view stops it
before anything is copied. Flat timing reports older than the netlists, parasitics or
constraints that they time stop it too, so ``make flat-timing`` must run first.

Run
---

The views below were written by ``make handoff`` at commit dd44fbf, whose manifest names it
with no uncommitted changes. The flat timing reports were written by ``make flat-timing`` before
the branch was last rebased onto the main line, and the rebase changed no constraint and no flat
timing script. The finished layouts in the build folder are those of flat timing run H (commit
8118827, ``runs/flat_timing.rst``), and flat timing gives the same worst slacks as run H. The
layouts were made under budget revision 1, and the constraints handed off are revision 2, which
``ser_engine.func.sdc`` now sources. ``make handoff`` wrote the engine's Liberty and LEF again
from revision 2, and they came out byte for byte the same as the revision 1 views in the build
folder.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Time
     - Threads
   * - ``make flat-timing``, eight sessions
     - 615 to 668 s
     - 4 sessions of 1
   * - ``make flat-timing`` with its three bad inputs
     - 19 to 20 min
     - 4 at most
   * - ``make handoff``, engine views written again
     - 51 s
     - 4
   * - ``make handoff``, views up to date
     - 15 to 18 s
     - 4

The per-instance boundary reports add 36 to 40 s to each cluster session of flat timing.

The whole sequence was repeated in a fresh clone of the branch on the same build folder:
``make flat-timing``, then ``make handoff HANDOFF=build/handoff-clean``. Before flat timing ran
again, the hand-off stopped on every flat report, because the clone's constraint files were
newer. After it, all 48 files but ``README`` had the same sha256 as above, the flat timing
reports included. The second folder was then removed.

Files
-----

Sizes are in bytes, and each sha256 is cut to 12 digits. The three SPEF files of a level are the
same file (see below).

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - File
     - Size
     - sha256
   * - ``ser_engine/ser_engine.gds``
     - 54,368,576
     - 6df7c0f71b42
   * - ``ser_engine/ser_engine.lef``
     - 106,945
     - 046a56ec5a99
   * - ``ser_engine/ser_engine_slow.lib``
     - 1,775,815
     - ba15526a1e7e
   * - ``ser_engine/ser_engine_typical.lib``
     - 1,797,795
     - ba22e30eb1f6
   * - ``ser_engine/ser_engine_fast.lib``
     - 1,853,095
     - 634dea7d1332
   * - ``ser_engine/ser_engine.v``
     - 10,894,273
     - 59688af75685
   * - ``ser_engine/ser_engine.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - 38,303,458
     - 36d930b2ed15
   * - ``ser_engine/constraints/ser_engine.func.sdc``
     - 1,077
     - 19f20a9953fe
   * - ``ser_engine/constraints/ser_engine.shift.sdc``
     - 1,029
     - 5b441bda8974
   * - ``ser_engine/constraints/ser_engine.budget2.sdc``
     - 3,030
     - c2360f862bee
   * - ``ser_engine/constraints/ser_engine.budget2.shift.sdc``
     - 1,446
     - 66b29dae9cff
   * - ``ser_engine/constraints/ser_engine.budget2.latency.sdc``
     - 1,546
     - 3f7628d0fde3
   * - ``ser_engine/constraints/ser_engine.budget1.sdc``
     - 4,973
     - 2fcbb74defdc
   * - ``ser_engine/constraints/ser_engine.budget1.shift.sdc``
     - 1,960
     - 5dd55f64685c
   * - ``ser_cluster/ser_cluster.gds``
     - 171,799,852
     - 943ea75588e3
   * - ``ser_cluster/ser_cluster.lef``
     - 429,164
     - 027bbea060b7
   * - ``ser_cluster/ser_cluster.v``
     - 31,542,331
     - 2af19e245b9e
   * - ``ser_cluster/ser_cluster.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - 77,146,268
     - c9d85eaf428c
   * - ``ser_cluster/constraints/ser_cluster.func.sdc``
     - 5,630
     - dea3cbf7c178
   * - ``ser_cluster/constraints/ser_cluster.shift.sdc``
     - 2,846
     - 4a7e29b139d3

``flat/`` holds, for each of ``func_SS``, ``func_FF``, ``shift_SS`` and ``shift_FF``, the
session's ``flat_timing.txt`` and ``budget.tsv`` and one ``boundary_INSTANCE.txt`` for each
engine instance (24 files of 2 to 11 kB). ``README`` holds the notes below and the verdict line of
every flat timing session. The manifest lists 49 files in all, about 593 MB.

Parasitics of each corner
-------------------------

The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``) for every corner, so
the SS, TT and FF files of a level hold the same extraction under three names, and the corners
differ only in the cell and engine Liberty. ``build/handoff/README`` says so too. The new
extraction matches the flow's own ``final/*.spef`` in every net and every net's total
capacitance. It is not the same file byte for byte: 36 nets of the engine and 5 of the cluster
are written differently, with other node numbers or other last digits in a coupling
capacitance.

Engine boundaries in the flat design
------------------------------------

Each flat session writes a report for each instance with the worst setup and hold path through
the instance's port pins (clock pin aside) and each port group's slack against the engine alone.
The summary lines give the slack of those two paths in ps. The last column names the port group
that lies closest to the engine alone, with its distance below it (negative where the flat
design has more slack). No group lies more than 25 ps below, so every session passes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Instance
     - Session
     - Setup
     - Hold
     - Closest group
   * - ``u_engine_nw``
     - func SS
     - 110.9
     - 147.7
     - events hold, -70.5
   * - ``u_engine_sw``
     - func SS
     - 142.4
     - 56.6
     - egress hold, +11.5
   * - ``u_engine_ne``
     - func SS
     - 180.2
     - 147.2
     - events hold, -70.0
   * - ``u_engine_se``
     - func SS
     - 103.6
     - 70.2
     - egress hold, -2.1
   * - ``u_engine_nw``
     - func FF
     - 495.4
     - 68.1
     - ingress hold, -13.1
   * - ``u_engine_sw``
     - func FF
     - 510.4
     - 22.4
     - egress hold, -11.6
   * - ``u_engine_ne``
     - func FF
     - 529.5
     - 67.5
     - ingress hold, -12.5
   * - ``u_engine_se``
     - func FF
     - 491.4
     - 31.5
     - egress hold, -20.7
   * - ``u_engine_nw``
     - shift SS
     - 4,873.8
     - 147.7
     - events hold, -70.5
   * - ``u_engine_sw``
     - shift SS
     - 4,905.3
     - 152.5
     - events hold, -75.3
   * - ``u_engine_ne``
     - shift SS
     - 4,943.1
     - 147.2
     - events hold, -70.0
   * - ``u_engine_se``
     - shift SS
     - 4,866.5
     - 148.9
     - in_ready hold, -65.9
   * - ``u_engine_nw``
     - shift FF
     - 5,403.5
     - 68.7
     - ingress hold, -33.1
   * - ``u_engine_sw``
     - shift FF
     - 5,418.5
     - 71.8
     - reset hold, -28.5
   * - ``u_engine_ne``
     - shift FF
     - 5,437.6
     - 71.7
     - ingress hold, -32.5
   * - ``u_engine_se``
     - shift FF
     - 5,399.5
     - 73.8
     - reset hold, -28.9

In ``func`` every instance's worst setup path starts at the core reset synchronizer's
``settled`` flop in the spine and ends at an ``out_data_q`` flop of the engine's drain, and in
``shift`` it starts at the cluster's ``rst_n`` pin. The worst hold paths leave the engine for the
event counters (``event_seen``), the egress skid buffers of ``u_order`` or the dispatch's
``steering_valid``, or enter it at the ingress skid buffer from the dispatch's steering
registers. Two lines of ``flat/func_FF/boundary_u_engine_sw.txt``::

   u_engine_sw: setup slack    510.4 ps from u_core_reset_sync.settled$_DFF_PN0_/QN to u_engine_sw/u_drain.out_data_q[205]$_DFFE_PP_/D
   u_engine_sw: hold  slack     22.4 ps from u_engine_sw/u_drain.out_control_q[5]$_SDFFE_PP0P_/QN to u_order.g_receive[1].u_skid.g_entry[1].value[261]$_DFF_P_/D

Which run reads which view
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Read by
   * - Engine GDS
     - The cluster's stream, which merges it into the cluster's GDS, and the sign-off of both
       levels (``signoff/ser_engine.toml`` and ``signoff/ser_cluster.toml``)
   * - Engine LEF
     - Every stage of the cluster's layout flow, the cluster's stream, the cluster's sign-off,
       ``make cluster-ir`` and the cluster's pictures
   * - Engine Liberty, slow and fast
     - The cluster's synthesis (slow), every stage of the cluster's layout flow (SS and FF) and
       the cluster's sign-off
   * - Engine Liberty, typical
     - The cluster's sign-off and ``make cluster-ir``. The cluster's layout flow times at SS and
       FF only.
   * - Engine and cluster netlists
     - Flat timing and the clock targets. The sign-off reads the synthesized netlists.
   * - Engine and cluster SPEF, each corner
     - No run. Flat timing and the clock targets read the flow's ``final/*.spef``, which holds the
       same extraction.
   * - Cluster GDS
     - The cluster's sign-off
   * - Cluster LEF
     - No run
   * - Engine constraints, revision 2
     - The engine's layout flow and abstract, its sign-off, and flat timing of the engine alone
   * - Engine constraints, revision 1
     - No run of this commit. The layouts handed off were made under it.
   * - Cluster constraints
     - The cluster's layout flow (``func``), its sign-off and flat timing (both modes)

Bad inputs
----------

Each ``make handoff`` runs the assembly three more times into ``build/checks/handoff/``, and
each must stop with exit 1 and leave nothing behind. The first takes the engine's TT SPEF from a
file that does not exist, the second the cluster's stream log of ``tests/cases`` that left the
engines empty, and the third a record of merged GDS files from ``tests/cases`` with other
checksums. In this run all three were rejected::

   handoff: FAIL missing input view ser_engine/ser_engine.TT.spef: build/checks/handoff/none/ser_engine.TT.spef
   handoff: FAIL tests/cases/ser_cluster_stream_abstract.log does not read build/ser_engine/final/ser_engine.gds, so the engines are empty
   handoff: FAIL ser_engine/ser_engine.gds is not the GDS that tests/cases/ser_cluster_gds_other.sha256 records

``make handoff ENGINE_FINAL=build/ser_engine/none`` stops ahead of the engine's views with exit
2::

   handoff: FAIL missing input view build/ser_engine/none/ser_engine.def
   handoff: FAIL missing input view build/ser_engine/none/ser_engine.spef

What was not checked
--------------------

The cluster's GDS in the build folder was streamed before the stream recorded the checksums of
the engine GDS that it merges (``ser_cluster.gds.sha256``). That record is therefore missing,
and the hand-off takes the stream log, which names ``build/ser_engine/final/ser_engine.gds``
among the files read. Both GDS files still carry time stamps, because they were streamed before
the stream dropped them. The constraints of both levels source ``/opt/signoff/sdc.tcl``, which is
not handed off. The layouts were not made again from this commit, whose layout scripts,
settings and engine constraints differ from those of run H. No tool read the handed-off GDS, LEF or SPEF files back, apart from the checksums.
