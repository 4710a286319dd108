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

Run of release 1.5
------------------

The 1.125 GHz views of release 1.5 were written by ``make GRADE=g1125 handoff handoff-readback``
on a clean clone of commit d252705, whose ``runs/signoff.csv`` the sign-off run before it had
updated (the manifest's first line notes it), on the working build of that run, ending at about
09:46 on 2026-12-23 with exit 0 in 313 s: ``handoff: PASS 65 files listed in
build/g1125/handoff/MANIFEST`` and ``handoff_readback: PASS``; ``func`` setup +42.3 ps at SS and
hold +8.9 ps at FF, ``shift`` hold +9.5 ps at FF, the same with the resolved constraints. Against
release 1.4's manifest of the grade, the cluster's netlist, SPEF of each corner, GDS, resolved
constraints, the flat reports and the README changed; the cluster LEF, the engine's files and the
project's constraints are the same. The 1.0625 GHz views are release 1.4's and were not written
again. Each hand-off rejected its three bad inputs and each read-back its three.

Run of release 1.4
------------------

The views of release 1.4 were written at commit 87a4ad0 on the working build that its sign-off
runs judged (record *STATUS and CTRL crossings*), on 2026-12-23, with changes to documents and
run records uncommitted, which the manifest's first line notes. Each ended with exit 0:

- ``make handoff handoff-readback``, 01:30 to 01:41: ``handoff: PASS 63 files listed in
  build/handoff/MANIFEST`` (606,936,493 bytes) and ``handoff_readback: PASS``. The cluster timed
  through the engine's views gives ``func`` setup +42.4 ps at SS and hold +7.8 ps at FF, ``shift``
  hold +10.5 ps at FF, with the project's and the resolved constraints alike. The engine's files
  and the cluster's LEF are release 1.3's, byte for byte.
- ``make GRADE=g1125 handoff handoff-readback``, after ``make GRADE=g1125 flat-timing`` on the
  same build, ended 03:39: ``handoff: PASS 65 files listed in build/g1125/handoff/MANIFEST``
  (611,329,140 bytes) and ``handoff_readback: PASS``; ``func`` setup +30.2 ps at SS and hold
  +8.5 ps at FF, ``shift`` hold +10.2 ps at FF, the same with the resolved constraints.

Each hand-off rejected its three bad inputs and each read-back its three.

Run of release 1.3
------------------

The views of release 1.3 were written at commit 13bbbd7 with no uncommitted changes, on the
build that ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of the same commit with an empty
build folder had left (record *Speed grade 1.125 GHz*, section Release run), on 2026-12-22. Each
ended with exit 0:

- ``make handoff``, ended 14:15: ``handoff: PASS 63 files listed in build/handoff/MANIFEST``
  (609,725,912 bytes). The two files more than release 1.2's are each level's
  ``constraints/grade_vars.txt``, the grade's variables that the constraints read. The engine's
  GDS (9031bfbd...) and the cluster's netlist (c52773ff611e), SS parasitics (c8902cf859d8) and
  GDS (5976f40f67f1) are release 1.2's.
- ``make handoff-readback``, ended 14:18: ``handoff_readback: PASS``; the cluster timed through
  the engine's views as in release 1.2 (``func`` setup +30.7 ps at SS, hold +5.9 ps at FF;
  ``shift`` hold +10.7 ps at FF), with the project's and the resolved constraints alike.
- ``make GRADE=g1125 handoff``, ended 14:18: ``handoff: PASS 65 files listed in
  build/g1125/handoff/MANIFEST``, with the grade's two budget revisions of the engine, their
  shift budgets and latency windows.
- ``make GRADE=g1125 handoff-readback``, 14:21 to 14:23: ``handoff_readback: PASS``; ``func``
  setup +28.9 ps at SS and hold +8.3 ps at FF, ``shift`` setup +1,179.0 ps at SS and hold +9.8 ps
  at FF, the same with the resolved constraints; the engine's Liberty fast < typical < slow on
  every clock-to-output arc, each GDS cell the kit's layout shape for shape, die = LEF size, the
  engine placed 4 times and mirrored on the east.

Each hand-off rejected its three bad inputs and each read-back its three.

Run of release 1.2
------------------

The views of release 1.2 were written by ``make handoff`` at commit 4b4f3a9 with no uncommitted
changes, on the build that ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of 14b1121 with
an empty build folder had left (record *Spine area and power recovery*); the commits between
change a bad input of the hand-off and a record target only. ``make handoff`` ran from 00:09 to
00:11 (2 min 8 s) on 2026-12-22, and ``make handoff-readback`` from 00:14 to 00:18 (3 min 42 s,
with the hand-off written again at the same commit). Both ended with exit 0::

   handoff: PASS 61 files listed in build/handoff/MANIFEST
   handoff_readback: ok    MANIFEST of 4b4f3a9063b9: 61 files, every sha256 and size as listed
   handoff_readback: ok    ser_cluster.gds: its engine cell has the engine GDS's 11794517 shapes on 33 layers
   handoff_readback: PASS

Against release 1.1's manifest, the engine's views (GDS, LEF, Liberty, netlist, SPEF and
constraints) and the cluster's LEF and project constraints are the same files. These changed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Release 1.1
     - Release 1.2
   * - ``ser_cluster/ser_cluster.v``
     - 31,496,967 bytes, 00bc7e92c474
     - 31,759,041 bytes, c52773ff611e
   * - ``ser_cluster/ser_cluster.{SS,TT,FF}.spef``
     - 76,871,938 bytes, 78e95cdc3f78
     - 72,514,283 bytes, c8902cf859d8
   * - ``ser_cluster/ser_cluster.gds``
     - 170,467,566 bytes, 7d5a3051c8e1
     - 164,262,904 bytes, 5976f40f67f1
   * - ``ser_cluster/constraints/resolved/*.sdc``, six files
     - 
     - each changed, with the new layout's reference registers
   * - ``flat/*``, 24 reports
     - 
     - each changed, with the new layout's timing

The cluster's netlist has fewer logic cells and more fill cells than release 1.1's (694,067
cell instances against 670,151, fill included), so it is larger. The read-back's timing of the
cluster through the engine's view:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup, 1.2 (ps)
     - Hold, 1.2 (ps)
     - Setup, 1.1 (ps)
     - Hold, 1.1 (ps)
   * - ``func`` SS
     - +30.7
     - +31.2
     - +53.7
     - +22.5
   * - ``func`` TT
     - +184.9
     - +17.7
     - +200.5
     - +11.3
   * - ``func`` FF
     - +267.3
     - +5.9
     - +277.2
     - +5.3
   * - ``shift`` SS
     - +1,188.6
     - +34.6
     - +999.2
     - +27.0
   * - ``shift`` FF
     - +1,569.6
     - +10.7
     - +1,499.8
     - +6.6

The resolved constraints gave the same slacks as the project's in every session. The hand-off
rejected its three bad inputs again, and the read-back its three. The manifest lists 61 files,
609,723,942 bytes.

Run of release 1.1
------------------

The views of release 1.1 were written by ``make handoff-readback`` at commit a67453f with no
uncommitted changes (its files equal release 1.1's commit 885c579 but for the README and the
integration guide), on the build that ``make signoff`` on a clean checkout of ef31e18 had left,
with ECO 1 applied (record *Metal-only ECO 1*). It ran from 21:03 to 21:08 (4 min 29 s; the engine's extraction and constraints for the hand-off had been written at ECO 1's first hand-off try on the same build) on 2026-12-21 and ended
with exit 0::

   handoff: PASS 61 files listed in build/handoff/MANIFEST
   handoff_readback: ok    MANIFEST of a67453f50519: 61 files, every sha256 and size as listed
   handoff_readback: ok    ser_cluster.gds: its engine cell has the engine GDS's 11794517 shapes on 33 layers
   handoff_readback: PASS

The engine's views are now the ECO'd engine's (``build/ser_engine/eco1``), and the cluster's GDS
the one that merges it (``build/ser_cluster/eco1``). Against release 1.0's manifest below, only
the two GDS files changed, besides ``MANIFEST`` and ``README``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Release 1.0
     - Release 1.1
   * - ``ser_engine/ser_engine.gds``
     - 54,244,562 bytes, 8c7f065e7e36
     - 54,240,536 bytes, 9031bfbd641b
   * - ``ser_cluster/ser_cluster.gds``
     - 170,471,592 bytes, 2c5263c9276e
     - 170,467,566 bytes, 7d5a3051c8e1

Every other view in the table below (LEF, Liberty, netlists, SPEF, constraints of both levels,
resolved or not) has the same size and sha256 as in release 1.0, and so have the 24 flat timing
reports. The engine cell in the cluster's GDS holds 11,794,517 shapes where release 1.0's held
11,796,497: 1,980 fewer, one V4 cut for each of the 1,980 vias that the ECO replaced. The
read-back's timing gave release 1.0's slacks in every session (table below), and it rejected its
three bad inputs again; the hand-off rejected its three. The record of other GDS files for the
ECO'd layouts is ``tests/cases/ser_cluster_gds_other_eco1.sha256``, since the first one names
release 1.0's paths, for which the check stops with another message (seen at commit ef31e18).
The manifest lists 61 files, 628,534,679 bytes.

Run of release 1.0
------------------

The sections after this one give release 1.0's hand-off, which release 1.1's equals but for the
two GDS files above.

The views of release 1.0 were written by ``make handoff-readback``, which runs ``make handoff``
first, at commit 8302839 with no uncommitted changes, on the build that ``SIGNOFF_RELEASE=1 make
signoff`` had just made from an empty build folder on a clean checkout of the same commit (record
*Release 1.0*). It ran from 13:47 to 13:56 on 2026-12-21 (8 min 47 s) and ended with exit 0::

   handoff: PASS 61 files listed in build/handoff/MANIFEST
   handoff_readback: ok    MANIFEST of 83028396093e: 61 files, every sha256 and size as listed
   handoff_readback: PASS

The flat timing reports are those that ``make flat-timing`` wrote in that ``make signoff`` run,
whose tables equal run J's (record *Flat timing and clock targets*). The layouts are those of
commit dcdcc65 in every file but the cluster's GDS (below). The views before them were written at
commit 4e5450f from the layouts of dcdcc65 (49 files); the files that both manifests hold have the
same checksums, but for the cluster's GDS and ``README``.

Run J gives these worst slacks over the whole flat design:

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

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Time
     - Threads
   * - ``make flat-timing``, eight sessions
     - about 460 s
     - 4 sessions of 1
   * - ``make flat-timing`` with its four bad inputs
     - about 16 min
     - 4 at most
   * - ``make handoff``, engine views up to date
     - about 33 s
     - 4
   * - ``make handoff-readback`` with ``make handoff`` and the bad inputs of both, release 1.0
     - 8 min 47 s (the read-back 236 s)
     - 4

Each engine session of run J took 58 to 70 s by its own log, and the four cluster sessions ran
after them.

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
     - 54,244,562
     - 8c7f065e7e36
   * - ``ser_engine/ser_engine.lef``
     - 106,945
     - 046a56ec5a99
   * - ``ser_engine/ser_engine_slow.lib``
     - 1,794,265
     - 958fe4e9682d
   * - ``ser_engine/ser_engine_typical.lib``
     - 1,807,091
     - de8ead27c353
   * - ``ser_engine/ser_engine_fast.lib``
     - 1,855,389
     - b737dfb88f90
   * - ``ser_engine/ser_engine.v``
     - 10,906,661
     - 967306516b0d
   * - ``ser_engine/ser_engine.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - 38,456,115
     - 7046d6c0bb01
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
     - 170,471,592
     - 2c5263c9276e
   * - ``ser_cluster/ser_cluster.lef``
     - 429,164
     - 753275bd489a
   * - ``ser_cluster/ser_cluster.v``
     - 31,496,967
     - 00bc7e92c474
   * - ``ser_cluster/ser_cluster.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - 76,871,938
     - 78e95cdc3f78
   * - ``ser_cluster/constraints/ser_cluster.func.sdc``
     - 5,630
     - dea3cbf7c178
   * - ``ser_cluster/constraints/ser_cluster.shift.sdc``
     - 2,846
     - 4a7e29b139d3
   * - ``ser_engine/constraints/resolved/ser_engine.func.SS.sdc``
     - 287,563
     - b9016a3a6f81
   * - ``ser_engine/constraints/resolved/ser_engine.func.TT.sdc``
     - 290,227
     - b67238a102ad
   * - ``ser_engine/constraints/resolved/ser_engine.func.FF.sdc``
     - 286,231
     - 79b5e23f112f
   * - ``ser_engine/constraints/resolved/ser_engine.shift.SS.sdc``
     - 283,881
     - 632b00750c7d
   * - ``ser_engine/constraints/resolved/ser_engine.shift.TT.sdc``
     - 299,865
     - 53e6ec1b1702
   * - ``ser_engine/constraints/resolved/ser_engine.shift.FF.sdc``
     - 285,213
     - e46a50c6766d
   * - ``ser_cluster/constraints/resolved/ser_cluster.func.SS.sdc``
     - 1,314,172
     - da47d3437260
   * - ``ser_cluster/constraints/resolved/ser_cluster.func.TT.sdc``
     - 1,202,788
     - 93d4b578cafa
   * - ``ser_cluster/constraints/resolved/ser_cluster.func.FF.sdc``
     - 1,309,061
     - c62d991d657b
   * - ``ser_cluster/constraints/resolved/ser_cluster.shift.SS.sdc``
     - 1,234,999
     - e97c2393ed06
   * - ``ser_cluster/constraints/resolved/ser_cluster.shift.TT.sdc``
     - 1,223,021
     - 060be59482eb
   * - ``ser_cluster/constraints/resolved/ser_cluster.shift.FF.sdc``
     - 1,233,835
     - 842dcc26b7ae

``flat/`` holds, for each of ``func_SS``, ``func_FF``, ``shift_SS`` and ``shift_FF``, the
session's ``flat_timing.txt`` and ``budget.tsv`` and one ``boundary_INSTANCE.txt`` for each
engine instance (24 files of 2 to 10 kB). They are copies of the reports of the release run's
flat timing, which equal run J's. ``README`` holds the notes below and the verdict line of every
flat timing session. The manifest lists 61 files in all, 628,542,708 bytes (599 MiB).

The cluster's GDS is 1,287,046 bytes smaller than the one handed off at 4e5450f: its stream had
written 173 kit cells that the engine's GDS also holds with every shape twice, and now keeps one
copy of each (``flow/gds_merge.py``). The read-back below found this: on that earlier GDS
(afa74486...), on the earlier machine, it failed with 173 cells that differ from the kit's layout
(that log was not kept).

The engine's LEF has the same checksum as the one handed off from run H's layouts, so its
outline (137.268 um by 95.58 um) and pins are unchanged. The cluster's LEF has the same size as
before but other contents.

The cluster's GDS and the engine GDS that it merged match their record
(``build/ser_cluster/final/ser_cluster.gds.sha256``), and the stream log names
``build/ser_engine/final/ser_engine.gds`` among the files read. Both GDS files are written
without time stamps, since the stream writes each one again with the dates at zero. Every library
and structure header in the handed-off GDS files carries a zero date (182 in the engine, 202 in
the cluster, counted on the views of 4e5450f).

Parasitics of each corner
-------------------------

The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``) for every corner, so
the SS, TT and FF files of a level hold the same extraction under three names, and the corners
differ only in the cell and engine Liberty. ``build/handoff/README`` says so too. The new
extraction matches the flow's own ``final/*.spef`` in every net (31,875 in the engine, 57,900 in
the cluster) and in every net's total capacitance. It is not the same file byte for byte: 13 nets
of the engine and 6 of the cluster are written differently. They have other node numbers, a node
more or fewer, or other last digits in a capacitance or a resistance.

Engine boundaries in the flat design
------------------------------------

Each flat session writes a report for each instance with the worst setup and hold path through
the instance's port pins (clock pin aside) and each port group's slack against the engine alone.
The summary lines give the slack of those two paths in ps. The last column names the port group
that lies closest to the engine alone, with its distance below it (negative where the flat
design has more slack). In run J every group of every instance has more slack in the flat
design than in the engine alone, and the closest is the ingress hold of ``u_engine_nw`` in
``func`` at FF, 6.6 ps above it, so every session passes. The clock reaches the engine clock
pins 211.5 to 247.3 ps after the cluster's ``clk`` pin at SS and 130.2 to 153.2 ps at FF, inside
revision 2's windows (205 to 255 ps and 125 to 160 ps).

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
     - 101.5
     - 97.3
     - events hold, -40.6
   * - ``u_engine_sw``
     - func SS
     - 122.7
     - 70.4
     - egress hold, -7.5
   * - ``u_engine_ne``
     - func SS
     - 94.7
     - 104.0
     - events hold, -46.0
   * - ``u_engine_se``
     - func SS
     - 149.2
     - 79.2
     - egress hold, -16.3
   * - ``u_engine_nw``
     - func FF
     - 487.6
     - 35.6
     - ingress hold, -6.6
   * - ``u_engine_sw``
     - func FF
     - 493.0
     - 25.8
     - events hold, -14.0
   * - ``u_engine_ne``
     - func FF
     - 481.3
     - 37.8
     - ingress hold, -8.8
   * - ``u_engine_se``
     - func FF
     - 505.1
     - 34.3
     - egress hold, -25.2
   * - ``u_engine_nw``
     - shift SS
     - 4,862.0
     - 122.4
     - events hold, -40.6
   * - ``u_engine_sw``
     - shift SS
     - 4,883.3
     - 128.7
     - events hold, -46.9
   * - ``u_engine_ne``
     - shift SS
     - 4,855.3
     - 127.8
     - events hold, -46.0
   * - ``u_engine_se``
     - shift SS
     - 4,909.7
     - 176.2
     - events hold, -94.4
   * - ``u_engine_nw``
     - shift FF
     - 5,392.2
     - 57.1
     - events hold, -19.6
   * - ``u_engine_sw``
     - shift FF
     - 5,397.6
     - 51.5
     - events hold, -14.0
   * - ``u_engine_ne``
     - shift FF
     - 5,385.9
     - 60.2
     - events hold, -22.7
   * - ``u_engine_se``
     - shift FF
     - 5,409.6
     - 81.9
     - events hold, -44.4

In ``func`` every instance's worst setup path starts at the core reset synchronizer's
``settled`` flop in the spine, and in ``shift`` at the cluster's ``rst_n`` pin. At SS these paths
end at the enable of the clock gate ``u_drain.g_fifo[1].u_gate`` in the engine, and at FF at an
``out_data_q`` flop of the engine's drain. In ``func`` the worst hold paths of ``u_engine_nw``
and ``u_engine_ne`` enter the engine at the ingress skid buffer from the dispatch's steering
registers, and those of ``u_engine_sw`` and ``u_engine_se`` leave it for the egress skid buffers
of ``u_order``. In ``shift`` every worst hold path leaves the engine for the event counters
(``event_seen``). Two lines of ``flat/func_FF/boundary_u_engine_sw.txt``::

   u_engine_sw: setup slack    493.0 ps from u_core_reset_sync.settled$_DFF_PN0_/QN to u_engine_sw/u_drain.out_data_q[64]$_DFFE_PP_/D
   u_engine_sw: hold  slack     25.8 ps from u_engine_sw/u_drain.out_control_q[0]$_SDFFE_PP0P_/QN to u_order.g_receive[1].u_skid.g_entry[0].value[256]$_DFF_P_/D

Read-back
---------

``make handoff-readback`` reads the views from ``build/handoff/`` alone (``scripts/handoff_readback.py``
with KLayout's Python module, and ``scripts/handoff_timing.tcl`` in OpenROAD). In the run of
release 1.0 every line passed:

.. code-block:: text

   handoff_readback: ok    MANIFEST of 83028396093e: 61 files, every sha256 and size as listed
   handoff_readback: ok    ser_engine: LEF 137.268 x 95.58 um, VDD and VSS, and 667 signal pins, the same as the netlist's ports
   handoff_readback: ok    ser_engine Liberty: 667 pins at each corner, the same as the netlist's
   handoff_readback: info  clock-to-output over 273 output pins, median of the smallest entry: slow 400.3 ps, typical 275.1 ps, fast 202.8 ps; fast over slow 0.49 to 0.54
   handoff_readback: ok    ser_engine Liberty: every clock-to-output arc fast < typical < slow
   handoff_readback: ok    ser_cluster: LEF 359.694 x 224.1 um, VDD and VSS, and 2754 signal pins, the same as the netlist's ports
   handoff_readback: ok    ser_engine.gds: one top cell, die 137.268 x 95.58 um as the LEF gives
   handoff_readback: ok    ser_engine.gds: each of its 180 cells below the top is the kit's own layout, shape for shape, or a via of the routed DEF with no shape twice
   handoff_readback: ok    ser_cluster.gds: one top cell, die 359.694 x 224.1 um as the LEF gives
   handoff_readback: ok    ser_cluster.gds: each of its 199 cells below the top is the kit's own layout, shape for shape, or a via of the routed DEF with no shape twice
   handoff_readback: ok    ser_cluster.gds: the engine placed 4 times, mirrored on the east at x = 359.154 um
   handoff_readback: ok    ser_cluster.gds: its engine cell has the engine GDS's 11796497 shapes on 33 layers
   handoff_readback: PASS

Each engine Liberty view was written in a layout session of its own corner, and the fast view's
clock-to-output is about half the slow one's, so the fast view does not carry the slow corner's
delays. The timing part links the cluster's netlist with the engine's Liberty view of each corner,
reads the cluster's SPEF and times both modes, once with the project's constraints and once with
the resolved ones; each pair agrees to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Constraints
   * - ``func`` at SS
     - +53.7
     - +22.5
     - both sets
   * - ``func`` at TT
     - +200.5
     - +11.3
     - both sets
   * - ``func`` at FF
     - +277.2
     - +5.3
     - both sets
   * - ``shift`` at SS
     - +999.2
     - +27.0
     - both sets
   * - ``shift`` at FF
     - +1,499.8
     - +6.6
     - both sets

These slacks count no path inside an engine, as the sign-off's cluster slack does not; flat timing
does (run J: hold +3.6 ps at FF in ``func``). The sign-off's own reading of the cluster gives
+57.6 ps of setup at SS and +4.0 ps of hold at FF; the read-back differs from it by a few ps,
since it reads the handed-off SPEF and SDC in OpenROAD, not the sign-off's own extraction. The
read-back rejected its three bad inputs: an engine LEF of another size, the slow Liberty view
handed off as the fast one, and half of the cluster's SPEF::

   handoff_readback: FAIL build/handoff/ser_engine/ser_engine.gds: die boundary (0,0;137.268,95.58) is not the LEF's 0 0 140.0 95.58
   handoff_readback: FAIL the engine's fast view is not a fast-corner view: fast over slow up to 1.00 (limit 0.8), 273 pins out of slow-typical-fast order
   handoff_timing: FAIL 28952 drivers lack parasitics, more than 10

Which run reads which view
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Read by
   * - Engine GDS
     - The cluster's stream, which merges it into the cluster's GDS, and the sign-off of both
       levels (ECO 1's ``signoff/ser_engine_eco1.toml`` and ``signoff/ser_cluster_eco1.toml`` for
       release 1.1's ECO'd GDS; ``signoff/ser_engine.toml`` and ``signoff/ser_cluster.toml`` for
       release 1.0's)
   * - Engine LEF
     - Every stage of the cluster's layout flow, the cluster's stream, the cluster's sign-off,
       ``make cluster-ir``, the cluster's pictures and ``make handoff-readback`` (size and pins)
   * - Engine Liberty, slow and fast
     - The cluster's synthesis (slow), every stage of the cluster's layout flow (SS and FF) and
       the cluster's sign-off
   * - Engine Liberty, typical
     - The cluster's sign-off, ``make cluster-ir`` and ``make handoff-readback``. The cluster's
       layout flow times at SS and FF only.
   * - Engine and cluster netlists
     - Flat timing, the clock targets and ``make handoff-readback`` (ports of both; the cluster's
       linked for timing). The sign-off reads the synthesized netlists.
   * - Cluster SPEF, each corner
     - ``make handoff-readback``, which times the cluster with it. Flat timing and the clock
       targets read the flow's ``final/*.spef``, which holds the same extraction.
   * - Engine SPEF, each corner
     - No run but the manifest's checksums. Flat timing and the clock targets read the flow's
       ``final/*.spef``, which holds the same extraction.
   * - Cluster GDS
     - The cluster's sign-off and ``make handoff-readback``
   * - Cluster LEF
     - ``make handoff-readback`` (size and pins against the netlist)
   * - Engine constraints, revision 2
     - The engine's layout flow and abstract, its sign-off, and flat timing of the engine alone
   * - Engine constraints, revision 1
     - No run. The layouts handed off were made under revision 2.
   * - Cluster constraints
     - The cluster's layout flow (``func``), its sign-off, flat timing (both modes) and
       ``make handoff-readback``
   * - Resolved constraints of both levels
     - ``make handoff-readback`` reads the cluster's; the engine's are read by no run

Bad inputs
----------

Each ``make handoff`` runs the assembly three more times into ``build/checks/handoff/``, and
each must stop with exit 1 and leave nothing behind. The first takes the engine's TT SPEF from a
file that does not exist, the second the cluster's stream log of ``tests/cases`` that left the
engines empty, and the third a record of merged GDS files from ``tests/cases`` with other
checksums. In this run all three were rejected, and ``build/checks/handoff/`` holds their logs
only::

   handoff: FAIL missing input view ser_engine/ser_engine.TT.spef: build/checks/handoff/none/ser_engine.TT.spef
   handoff: FAIL tests/cases/ser_cluster_stream_abstract.log does not read build/ser_engine/final/ser_engine.gds, so the engines are empty
   handoff: FAIL tests/cases/ser_cluster_stream_abstract.log lets the engine cells stay empty
   handoff: FAIL ser_engine/ser_engine.gds is not the GDS that tests/cases/ser_cluster_gds_other.sha256 records
   handoff: FAIL ser_cluster/ser_cluster.gds is not the GDS that tests/cases/ser_cluster_gds_other.sha256 records

At commit dd44fbf, ``make handoff ENGINE_FINAL=build/ser_engine/none`` stopped ahead of the
engine's views with exit 2::

   handoff: FAIL missing input view build/ser_engine/none/ser_engine.def
   handoff: FAIL missing input view build/ser_engine/none/ser_engine.spef

The hand-off's rules and script have not changed since, and this case was not run again on the
present build.

What was not checked
--------------------

The project's constraints of both levels source ``/opt/signoff/sdc.tcl``, which is not handed
off; the resolved constraints beside them source nothing, and only the cluster's were timed in the
read-back. The read-back used OpenROAD, Python and KLayout on this machine, not the tools of a
chip flow, and it does not time the engine alone from its views or read the engine's SPEF. The
release run was made on a clean checkout and gave the earlier manifest's checksums for every file
that both hold, but for the cluster's GDS and ``README``; no second build of commit 8302839 was
compared with it. The times of ``make flat-timing`` in the table above come from the times at
which the session logs were written, and the time of the release run's hand-off from its console
log.
