Placement at 941 ps
===================

Both levels were placed at 941 ps at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks
(``make engine``, ``make cluster``). The engine's clock pin carries the 245 ps latency of its
budget, and the cluster places the engine abstracts from the placed engine.

Engine, first run
-----------------

The first placed engine missed by 130 ps. Every failing path ran from ``in_data`` to the input
register's op-size registers, with 16 levels of logic after the pin against the 441 ps that the
470 ps input budget leaves:

.. code-block:: text

   Startpoint: in_data[253] (input port clocked by clk)
   Endpoint: u_ingress.ir_long[2]$_DFF_P_
    470.0  715.0 v input external delay
   ...
          1256.3   data arrival time

The op sizes had been moved ahead of the input register to take the pass plan off the clock-gate
enable. Timing repair at placement brought the miss to 24 ps. The fix was made in the RTL: every
beat now waits one cycle in the skid buffer and is sized from there, so the port reaches its first
register through the skid's input only. The staging write moved to the spare ninth edge.

Cluster, first run
------------------

The first placed cluster missed by 30 ps. Two paths were at fault: the engine's ``in_ready``,
which is a flop gated by the engine's reset copy, fed about 9 levels of dispatch logic, and
``ing_valid`` went through dispatch logic before any register (152 ps short in the synthesis
estimate). Both were moved behind registers in the spine's RTL.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 12 24

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Worst path
   * - engine, first
     - ``LANE_BYTES`` 8
     - -130.1
     - -3,938
     - 54%
     - ``in_data`` to op-size registers
   * - engine, repaired
     - ``LANE_BYTES`` 9
     - -24.2
     - -92
     - 54.2%
     - the same
   * - engine, sized from the skid
     - ``LANE_BYTES`` 9
     - +39.7
     - 0
     - 53.9%
     - inside ``u_fixup``
   * - engine, width 12
     - ``LANE_BYTES`` 12
     - +34.3
     - 0
     - 54%
     - register to register
   * - cluster, first
     - engines at width 8
     - -30.0
     - -151
     - 73%, engines as macros
     - engine ``in_ready`` into dispatch
   * - cluster, fixed
     - engines at width 9
     - +35.7
     - 0
     - 73%, engines as macros
     - engine reset copy into the engine

Hold was not judged, because the flow stops before the clock tree, and no global route was run,
so there are no overflow or DRC figures. The cluster's figures rest on engine views without a
clock tree inside, so they treat the engines' internal clocks as ideal. Worst-path excerpts are in
``ser_engine_place_paths.txt`` and ``ser_cluster_place_paths.txt``, and the pictures in
``ser_engine_place.png`` and ``ser_cluster_place.png``.
