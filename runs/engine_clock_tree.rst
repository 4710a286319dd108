Engine clock tree
=================

The engine's clock tree is built by ``flow/cts.tcl`` on the placed database (``make
build/ser_engine/8_cts.odb``), with the SS and FF views loaded in one session so that the repairs see
setup and hold at both corners. Figures in this record are from the flow's timer on estimated wires,
with the 5% derates and the budget's latency window (195 to 245 ps) in. Paths through the SRAMs rest
on their typical-only view and are estimates.

SRAM clock pins
---------------

Each SRAM clock pin (``rclk``, ``wclk``) loads 25 fF, against about 0.5 fF for a register. The first
trials took the SRAM pins off the clock net before the tree and hung them on the nearest leaf after
it. Two SRAMs on one leaf made that leaf 270 ps late, and hold repair then ran out of its buffer
allowance on the SRAM write data (5,887 buffers, 1,600 hold ends still failing). A buffer of its own
for each SRAM, driven from the parent of the nearest leaf, still left the SRAMs 50 ps late, because
the nearest leaf stood up to 42 um from the pins of the outer SRAMs.

The flow now puts a ``BUFx12f`` beside each SRAM's clock pins before the tree. The tree builder takes
it for a gated branch and balances the SRAM pins with the registers.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - SRAM clock pins
     - SRAM pins, late, SS (ps)
     - Registers, late, SS (ps)
   * - on the nearest leaf after the tree
     - 537
     - 280
   * - own buffer after the tree, on a leaf's parent
     - 327
     - 280
   * - own buffer before the tree
     - 261 to 278
     - 216 to 278

The latencies are the network part at SS with the late derate, from the clock pin.

Tree settings
-------------

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The tree builder's own aims gave
the shortest tree. A tighter skew bound or a slew bound of 50 ps made it longer without helping the
ports, so the flow leaves both to the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Options
     - Insertion, SS (ps)
     - Skew of the tree (ps)
   * - none, or ``-max_skew 40``
     - 245 to 265
     - 20
   * - ``-max_skew 25``
     - 291 to 300
     - 8
   * - ``-max_skew 25 -max_slew 45``
     - 272 to 285
     - 13
   * - ``-max_skew 25 -max_slew 50``
     - 305 to 313
     - 8

The final tree has 297 buffers, 246 to 265 ps of insertion at SS and 19 ps of skew by the tree
builder's count, and 45 ps of slew at the registers at SS.

Hold at the ports
-----------------

The budget's input delays count from the mean clock arrival, with a minimum of 0. The sign-off's
timer gives a reference pin no clock reconvergence credit, so every input sees the 50 ps latency
window, the derate on about 270 ps of tree and the local skew: about 110 ps of hold at SS and 90 ps
at FF before any delay is added. The same holds for the feedthrough from ``rst_n`` to the gated
outputs, whose setup leaves 55 to 61 ps at SS (see ``engine_signoff.rst``).

The HB delay cells are barred by the platform's ``*xp*`` pattern. The flow frees them for hold repair
alone, which halved the cells that hold took:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold cells
     - Cells added
     - Area after (um2)
     - Worst hold left (ps)
   * - buffers only
     - 4,408
     - 7,350
     - -54.5 (``rst_n`` feedthrough)
   * - HB cells freed
     - 2,441
     - 7,191
     - -54.9 (the same)

Since the port buffers went in (``engine_signoff.rst``), the clock tree stage adds 2,323 hold cells and
global routing 854 more.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Area (um2)
   * - behind the tree, before repair
     - -68.9
     - -101.0
     - -79.8
     - 7,070
   * - ``8_cts``, repaired
     - +0.6
     - -40.3
     - -45.4
     - 7,230

The hold ends that stay open are the four ``rst_n`` feedthroughs. Their setup at SS leaves no room
for the delay that hold at FF would take in this timer's view, and the repair takes its cells back.
