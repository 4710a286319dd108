Metal-only ECO 1
================

ECO 1 gives the engine's SRAM supply vias M4 pads that the kit's DRC deck accepts alone, on a
copy of release 1.0's routed engine, and reassembles the cluster on the ECO'd engine GDS. The RTL,
constraints and flow scripts of release 1.0 are unchanged, so ``make`` still rebuilds release
1.0's databases first; ``eco/eco1_engine.tcl`` and ``eco/eco1_cluster.tcl`` (run by
``eco/eco1.mk``) then write the ECO'd files under ``build/ser_engine/eco1`` and
``build/ser_cluster/eco1``.

The cause
---------

Release 1.0's cluster sign-off failed ``drc`` on 1,198 markers of M4.W.3 ("M4 vertical width may
not be an even integer multiple of its minimum width") in the 166 of 828 windows that it drew,
and signoff/pending listed them as an item of the sign-off command. They are the engine's own
shapes. The engine's grid script (``flow/ser_engine/grid.tcl``) connects the SRAM straps to the
SRAMs' M4 supply rails with ``add_pdn_connect -grid sram -layers {M4 M5}``, and the grid
generator drew each crossing with the technology's wide M4-M5 rule as the via
``via4_5_216_96_2_1_250_58``: two 216 x 24 nm cuts and an M4 pad of 216 x 96 nm, the height of the
kit SRAM's rail. 96 nm is four times M4's minimum width of 24 nm, an even multiple, which M4.W.3
bars. The engine's sign-off draws the SRAM abstract's pins, so there each pad merges with its
rail and the markers that remain lie on the black box's pins, which that check leaves out. At the
cluster the SRAM cells inside the engine's GDS are empty, and each pad is judged alone. The pads
break the rule alone, so the row was not the command's; it is dropped.

The marker at (2.13, 107.38) um of release 1.0's cluster, for example, lies in ``u_engine_sw`` at
(1.59, 93.94) um: the left edge of the pad of the via at (1.698, 93.936) um on a VSS rail of SRAM
0. Read from the two engine GDS files (KLayout, cell ``ser_engine``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Release 1.0 (``ser_engine.gds`` 8c7f065e...)
     - ECO 1 (``ser_engine.gds`` 9031bfbd...)
   * - Via cell
     - ``VIA_via4_5_216_96_2_1_250_58``, 1,980 placements
     - ``VIA_VIA45_SRAM_216x72_1cut``, 1,980 placements, at the same places
   * - M4 pad about the via's origin
     - (-108, -48) to (108, 48) nm, 216 x 96 nm
     - (-108, -48) to (108, 24) nm, 216 x 72 nm
   * - V4 cuts
     - two, 216 x 24 nm, at y -41..-17 and 17..41 nm
     - one, 216 x 24 nm, at y -24..0 nm
   * - M5 pad
     - 216 x 82 nm, inside the 216 nm strap
     - 216 x 72 nm, inside the 216 nm strap
   * - M4 at the marker's via (1.698, 93.936) um
     - (1.590, 93.888) to (1.806, 93.984) um
     - (1.590, 93.888) to (1.806, 93.960) um

The new pad
-----------

The script says why each size is what it is:

- 72 nm is three times the minimum width, an odd multiple (M4.W.3), and the largest odd multiple
  that stays inside the 96 nm rail, so the pad never reaches past the SRAM's pin;
- the pad is flush with the rail's lower edge, so both its horizontal edges stay on the rail's
  24 nm grid;
- its one cut, in the middle of the pad, has 24 nm of M4 above and below (V4.M4.EN.1 asks 11 nm
  on two opposite sides) and spans the 216 nm M5 strap (V4.M5.AUX.2);
- a second cut would need 24 + 33 + 24 nm (V4.S.1-2-3) plus 11 nm above and below, 103 nm, more
  than the rail; each crossing therefore keeps one cut where release 1.0 had two, and the engine's
  static drop is signed off again on the new grid (below).

The script adds no cell and moves, resizes or rewires none. It replaces each placement of the old
via on VDD and VSS by the new via at the same origin, and stops if a placement is not on an SRAM
M4 rail of its own net, does not fill the rail's height, or remains afterwards. It then checks
that both supplies hold together, writes the database, DEF and netlist, and extracts and times the
ECO'd engine as the finish stage does. ``make`` runs it once more with the SRAM named as another
cell (``tests/cases/ser_engine_eco1_other_sram.tcl``), and it must stop with ``is not on an SRAM
rail of its net``.

Its log lines:

.. code-block:: text

   eco1: old via via4_5_216_96_2_1_250_58: {M4 -108 -48 108 48} {M5 -108 -41 108 41} {V4 -108 -41 108 -17} {V4 -108 17 108 41}
   eco1: new via VIA45_SRAM_216x72_1cut: {M4 -108 -48 108 24} {M5 -108 -48 108 24} {V4 -108 -24 108 0}
   eco1: 704 SRAM M4 supply rails
   eco1: replaced 1980 vias (VDD 1056, VSS 924)
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   eco1: wrote build/ser_engine/eco1/ser_engine.odb, .def and .v

The database keeps the old via's definition, unused, since the database offers no way to delete
one; the DEF lists it among its vias, and the GDS has no cell of it.

Which views changed
-------------------

``eco/eco1.mk`` compares the ECO'd engine's files with release 1.0's (``build/ser_engine/eco1/
changed.txt``):

.. code-block:: text

   same     ser_engine.v
   same     ser_engine.spef
   same     views/ser_engine.lef
   same     views/ser_engine_slow.lib
   same     views/ser_engine_typical.lib
   same     views/ser_engine_fast.lib
   changed  ser_engine.def
   changed  ser_engine.gds

The netlist, the extracted parasitics, the abstract (whose obstructions cover M1 to M6 whole) and
the three Liberty views are byte for byte release 1.0's: the pads lie inside the SRAMs' rails,
where no signal wire runs, and the M5 pads inside the straps. Only the DEF and the GDS change. The
cluster was built on release 1.0's abstract, and ``eco/eco1.mk`` stops if the abstract changed.
The cluster's own database is release 1.0's: ``eco/eco1_cluster.tcl`` writes it out again, and
the result is release 1.0's final DEF byte for byte (d2e70ef3...). Its stream merges the ECO'd
engine GDS into all four instances (``build/ser_cluster/eco1/ser_cluster.gds``).

The run
-------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean checkout of commit f7b9814, from 16:30 on
2026-12-21, with the build folder of release 1.0 (built on a clean checkout of 8302839 for the
record *Release 1.0*) behind its ``build`` link. The stamps found the inputs of every layout stage
of both levels unchanged, so no stage ran again; the engine's views and release 1.0's two GDS
files were written again with the same contents (engine 8c7f065e..., cluster 2c5263c9...). It
then applied the ECO (``make eco1``: the engine ECO, its GDS 9031bfbd... and views, the cluster's
DEF and its GDS 7d5a3051... with the ECO'd engine in all four instances), judged the ECO'd engine
with ``signoff/ser_engine_eco1.toml`` and the ECO'd cluster with ``signoff/ser_cluster_eco1.toml``
(sign-off 1.6d, ``-j 6``, each run's figures written to ``runs/signoff.csv``), and ran the own
checks on the ECO'd layouts. The ECO script itself did not run again in this make call: its
inputs were those of a ``make eco1`` on the same build ten minutes earlier (at commit f7b9814's
files), whose database, DEF, netlist, parasitics and views the run took; the ECO'd GDS files were
streamed again.

Each ECO configuration includes its level's locked limits file and repeats the level's
configuration with the ECO'd files, and adds:

- a ``[frozen]`` table whose ``start`` is release 1.0's final DEF of the level. The engine keeps
  ports, netlist, clock tree, logic, placement, base layers, pins, pin order and outline, and
  freezes M1, V1, M2, V2, M3, V3, V5, M6, V6 and M7: every wiring layer but M4, V4 and M5, which
  the via's pad, cut and M5 pad lie on. The cluster keeps everything that ``[frozen]`` offers,
  on every layer from M1 to Pad;
- goals: 0 DRC markers beyond stock (M4.W.3 among them), no more stock markers than release
  1.0's run in the same windows (19,018 at the engine, 193,629 at the cluster), so that no rule
  of the stock cells gains a marker, and 0 cells added, removed, resized or moved.

Engine (record *Engine sign-off*, eleventh run): ``SIGNOFF PASS ser_engine_eco1: 29 passed``
in 25 minutes.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 148 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two rerouted nets are VDD and VSS, whose vias changed. The engine's power and static drop on
the ECO'd grid, against release 1.0's tenth run, read from each run's ``report.json`` and the
node voltages that its IR check wrote (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (tenth run)
     - ECO 1 (eleventh run)
   * - Power on the workload at TT
     - 66.81 mW
     - 66.81 mW
   * - Static drop, VDD, worst node (limit 1%)
     - 0.7249% (5.074 mV, ``clkbuf_sram_4``)
     - 0.7250% (5.075 mV, ``clkbuf_sram_4``)
   * - Static drop, VSS, worst node
     - 0.6206% (4.344 mV)
     - 0.6206% (4.344 mV)
   * - Worst SRAM supply pin, VDD
     - 2.320 mV (``g_sram[2]``)
     - 2.374 mV (``g_sram[2]``)
   * - Worst SRAM supply pin, VSS
     - 3.950 mV (``g_sram[0]``)
     - 4.021 mV (``g_sram[0]``)

One cut per crossing in place of two adds 0.05 to 0.07 mV at the SRAMs' pins, and does not move
the engine's worst node, which lies in the standard cells near the top edge.

A second draw of the cluster's DRC
----------------------------------

The cluster's DRC draws 166 of its 828 windows. ``signoff run signoff/ser_cluster_eco1.toml
--only drc --seed 2 -j 6 --out /var/cache/balcony-ser/eco1_cluster_drc_seed2`` ran beside the
main run, from 16:35 to 17:21, on the same ECO'd cluster GDS (7d5a3051...):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2752 s
           pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 258 rules; markers in /var/cache/balcony-ser/eco1_cluster_drc_seed2/drc/violations.txt
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
           note: 196112 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: drc_violations=0 drc_stock_markers=1.9611e+05
   SIGNOFF PARTIAL ser_cluster_eco1 (not signed off): 1 passed; not run: ...

No marker beyond stock in the second draw either. Its stock count differs from the main run's
since it draws other windows; the goals are judged in the main run only.

The cluster
-----------

The cluster's first ECO run (record *Cluster sign-off*, seventh run, on commit f7b9814) read the
ECO'd cluster's DEF, which is release 1.0's final DEF byte for byte. The sign-off would not run its
frozen check on a layout equal to the check's start, and the goals on the cells then had no
figure and failed. The configuration now reads the ECO'd cluster's database written apart from
that DEF in the sign-off's own format (``eco/eco1_cluster_db.tcl``), and the own check ``make
eco1-cluster-unchanged`` takes the DEF to be release 1.0's byte for byte.

Cluster (record *Cluster sign-off*, eighth run, on commit ef31e18):
``SIGNOFF OPEN ser_cluster_eco1 (not signed off): 29 passed; open: ir`` in 70 minutes.

.. code-block:: text

   PASS  frozen       28 of 28 items passed, 445 s
   OPEN  ir           0 of 2 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 4211 s
           note: 193629 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The ``ir`` row of ``signoff/pending`` stays as it was, a ``tool:`` row, with this run's figures,
which are release 1.0's: 2.97% (VDD, 20.8 mV at ``u_engine_ne``) and 2.23% (VSS, 15.6 mV at
``u_engine_nw``) at the engines' centre nodes. The row ``ser_cluster:drc:rule/M4.W.3`` is
dropped, since nothing fails under it, and ``make nested-sram-markers``, its stand-in, is no
longer part of ``make signoff``; it stays as a probe that takes the markers of a failing rule to
the SRAM pins, and reads release 1.0's cluster run unless told another. Release 1.0's
configurations stay and still run (``ECO= make signoff``); with the row gone, release 1.0's
cluster now fails ``drc`` on its M4.W.3 markers, as it should.

Release 1.1: the whole run
--------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit ef31e18 ran from 18:20 to 20:49
on 2026-12-21 (2 h 29 min), on the same build (``make eco1`` had just run on it at this commit's
files, so the ECO's database, DEF, netlist, parasitics and views were taken as they stood; both
ECO'd GDS files and the cluster's DEF and database were written again, to the same contents). Its
summary:

.. code-block:: text

   === signoff: summary
   info  engine GDS 9031bfbd641b6603f525828384e0fd83b23589801a8cab30b01c7f8e9151e5c6
   ok    ser_engine_eco1: SIGNOFF PASS ser_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   open  ser_cluster_eco1: SIGNOFF OPEN ser_cluster_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   ok    flat_timing
   ok    clock_targets
   ok    cluster_ir
   ok    cluster_unchanged
   ok    floorplan
   ok    scan_shift
   ok    four_state
   signoff: OPEN, the design is not signed off; every miss is listed in signoff/pending

The own checks ran on the ECO'd layouts: flat timing and the clock targets read the ECO'd
engine's netlist and parasitics (the same files as release 1.0's), ``make cluster-ir`` the ECO'd
engine's DEF and sign-off report and the ECO'd cluster's power, and the floorplan, scan and
four-state checks the placed and synthesized netlists, which the ECO does not touch. Their lines,
condensed from ``build/checks/signoff_own_*.log``:

.. code-block:: text

   flat_timing: PASS func at SS             setup 49.2 ps, hold 11.1 ps
   flat_timing: PASS func at FF             setup 274.0 ps, hold 3.6 ps
   flat_timing: PASS shift at SS            setup 999.2 ps, hold 9.5 ps
   flat_timing: PASS shift at FF            setup 1499.8 ps, hold 3.3 ps
   clock_targets: Skew over 38602 registers: 39.1 ps at SS (latest sink 492.1 ps), 20.7 ps at FF
   cluster_ir: engines draw 66.81 mW each, from build/signoff/ser_engine_eco1/report.json
   cluster_ir: landings  VDD  spine 12.69 mV  1.81%  engine sinks  9.58 mV  1.37%  PASS, limit 2.0%
   cluster_ir: landings  VSS  spine 13.79 mV  1.97%  engine sinks  9.21 mV  1.32%  PASS, limit 2.0%
   cluster_unchanged: PASS build/ser_cluster/eco1/ser_cluster.def is release 1.0's final DEF, d2e70ef3
   floorplan: engine utilization 54.0% placed; channels 10.05 um between facing pins; SLVT 0 of 147458 cells cluster-wide
   scan_shift: PASS (ser_engine, ser_cluster)
   four_state: PASS (ser_engine rtl, ser_engine synth, ser_cluster rtl, ser_cluster synth)

Each rejected its bad inputs as before; ``make eco1-cluster-unchanged`` rejected a copy of the
DEF with ``FILLER_0_10`` moved by 54 nm.

Before and after
----------------

Release 1.0 is its release run on commit 8302839 (record *Release 1.0*: engine tenth, cluster
sixth run, under the release bars); ECO 1 is the run above (engine twelfth, cluster eighth run,
ordinary bars). The DRC counts are from the windows that each run drew, the same 166 of 828 at
the cluster and 36 of 140 at the engine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO 1 (release 1.1)
   * - Cluster DRC markers beyond stock, by rule
     - M4.W.3: 1,198
     - none
   * - Cluster stock DRC markers (17 rules)
     - 193,629
     - 193,629
   * - Cluster DRC, second draw (``--seed 2``, 166 other windows)
     - not run
     - none beyond stock (196,112 stock in 16 rules)
   * - Engine DRC markers beyond stock
     - none
     - none
   * - Engine stock DRC markers (11 rules)
     - 19,018
     - 19,018
   * - Engine static drop, VDD and VSS (limit 1%)
     - 0.7249% (5.074 mV), 0.6206% (4.344 mV)
     - 0.7250% (5.075 mV), 0.6206% (4.344 mV)
   * - Engine power at TT
     - 66.81 mW
     - 66.81 mW
   * - Engine setup at SS and FF (ps)
     - +47.0, +111.0
     - +47.0, +111.0
   * - Engine hold at SS and FF (ps)
     - +7.5, +7.8
     - +7.5, +7.8
   * - Cluster setup at SS and FF (ps)
     - +57.6, +276.0
     - +57.6, +276.0
   * - Cluster hold at SS and FF (ps)
     - +23.1, +4.0
     - +23.1, +4.0
   * - Cluster static drop at the engines' centre nodes, VDD and VSS
     - 2.97%, 2.23% (``tool:`` row)
     - 2.97%, 2.23% (``tool:`` row)
   * - ``make cluster-ir`` at the landings, VDD and VSS
     - 1.81%, 1.97%
     - 1.81%, 1.97%
   * - Frozen check, engine / cluster
     - not configured
     - 0 cells added, removed, resized or moved at both; nets rerouted 2 (VDD, VSS) / 0
   * - Engine verdict
     - ``SIGNOFF PASS``, 29 passed, release bars
     - ``SIGNOFF PASS``, 29 passed
   * - Cluster verdict
     - ``SIGNOFF FAIL``, 28 passed; failed ``ir``, ``drc`` (both ``tool:`` rows), release bars
     - ``SIGNOFF OPEN``, 29 passed; open ``ir`` (``tool:`` row)

What was not run or not checked
-------------------------------

- The ECO'd run used the ordinary bars, not ``--release``; under the release bars the cluster's
  open IR row would fail it. No release-bar run was made of release 1.1.
- Release 1.0's layouts were not built again from an empty build folder for this run; the stamps
  took them from the build of release 1.0's run on 8302839, whose every stage's inputs they found
  unchanged.
- The cluster's DRC draws 166 of its 828 windows in each run; two draws of 166 found nothing
  beyond stock, and the other windows were not drawn.
- The ECO keeps one cut where release 1.0 had two at each SRAM rail crossing. The static drop
  rose by 0.05 to 0.07 mV at the SRAM pins; electromigration through the single cuts was not
  checked, as no such check exists in the flow or the sign-off.
- The pads were checked against the kit's deck with the SRAM cells empty (the cluster) and with
  the SRAM abstract's pins drawn (the engine), not against the SRAM's own layout, which the kit
  does not provide.

Hand-off
--------

``make handoff-readback`` on the ECO'd views passed at commit a67453f (record *Hand-off views*,
Run of release 1.1): 61 files, of which only the engine's and the cluster's GDS differ from
release 1.0's, and the read-back's timing gave release 1.0's slacks in every session.
