Trial synthesis and lane width
==============================

The first synthesis of each level ran at 941 ps at SS with LVT and RVT cells, registers kept by
name and DFFHQx4 barred (the synthesis script in ``tools/``).

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Level
     - RTL
     - Cells
     - Registers
     - Area (um2)
   * - ``ser_engine``
     - first engine RTL, ``LANE_BYTES`` 8
     - 25,245
     - 6,706
     - 6,055.6, SRAM views included
   * - ``ser_cluster``
     - first spine RTL, engines as black boxes
     - 31,439
     - 11,027
     - not recorded

The engine came in under the planned 26,000 cells at a lane width of 8, so the width was chosen
by trial synthesis of the whole engine at every width from 8 to 12. The ingress had by then been
changed to size each op from the skid buffer's head, because at widths above 8 the pass plan
missed the clock by 143 ps while it waited on the lane encoders.

.. list-table:: Engine cells against lane width (same RTL, same script)
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Width
     - Cells
     - Registers
     - Area (um2)
     - Synthesis estimate at 941 ps
   * - 8
     - 24,551
     - 6,777
     - 6,031.1
     - met by 4 ps
   * - 9
     - 25,140
     - 6,841
     - 6,092.8
     - met by 2 ps
   * - 10
     - 25,043
     - 6,905
     - 6,104.6
     - met by 5 ps
   * - 11
     - 25,463
     - not recorded
     - not recorded
     - not recorded
   * - 12
     - 25,660
     - 7,034
     - 6,180.0
     - missed by 10 ps, on ``rst_n`` to ``out_valid``

A width of 12 comes nearest 26,000 cells, so ``LANE_BYTES`` is 12. Placed at 12, the engine met
941 ps at SS with a worst slack of +34.3 ps, so the 10 ps estimate on the reset port path did not
hold up after placement. The spread between widths is only 1,100 cells, because the lanes are a
small part of the engine. The planned size of the engine stands at 26,000.

The top level is larger than its estimate of 17,000 cells. The spine alone synthesizes to about
31,400 cells, of which the queue records take 6,100, the ingress skid buffers 4,750, the counters
and their crossing 4,740, and the egress steering and registers 4,460. The corrected planned size
of the top is therefore about 31,000 cells. It stays below the locked ceiling of 34,000 cells and
the 51,000 that synthesis may reach under it.

Not run: synthesis at width 11 was run once for the count alone, without its registers and area.
