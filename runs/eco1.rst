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
