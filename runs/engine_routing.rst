Engine routing
==============

The engine is routed by ``flow/global_route.tcl`` and ``flow/route.tcl`` on M2 to M6, which reach the
cells' M1 pins, and filled and written by ``flow/finish.tcl`` (``make final``). Figures are from the
flow's own timer and extraction. The sign-off's figures are in ``engine_signoff.rst``.

.. image:: ser_engine_route.png

SRAM pins
---------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bufmem.g_sram\[4\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).
   1601 pins have none ... 1601 pins of blocks lie on no track of their layer

The SRAM row stood 42 nm off the M4 track grid, since the floorplan set it a whole number of rows
below the core's top edge. The row now goes down to the nearest height at which the pins meet the M4
tracks. The router then reached every pin but left 916 violations, nearly all on M4 at the pin edges
of SRAMs 0 and 1:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_07229_ net:VDD
       bbox = (35.5820, 61.6080) - (35.6050, 61.6320) on Layer M4

Each SRAM's M4 supply rails end 24 nm from its pins. Where an M5 track ran over a pin column, the
router dropped a via into the pin, and the via's M4 landing reached the rail's end. SRAMs 2 and 3 had
no M5 track over their pins and stayed clean. Each SRAM is now moved by whole sites until its pins lie
midway between two M5 tracks, and pairs that stand back to back keep 0.2 um apart, because a 10 nm gap
between their M1 to M3 obstructions broke spacing. That left 12 violations after 20 rounds of the
router, one of them a short to a rail from a via on the M5 track just beside a pin. M5 is now blocked
over each pin column, 0.1 um into the SRAM and 0.06 um out, from global routing until the detailed
route has entered the pins, and the router closes.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - SRAM placement
     - Router violations
     - Rounds
     - Router time (s)
   * - a whole number of rows below the top
     - no route
     -
     -
   * - on the M4 grid
     - 916
     - 6
     - 35
   * - pins between M5 tracks, pairs 0.2 um apart
     - 12
     - 20
     - 533
   * - and M5 blocked over the pin columns
     - 0
     - 6
     - 10

Global route
------------

Global routing ends with no overflow on the first call, and the repairs on the routes route again
without overflow. The tightest gcells (87% of what the router can fill) stand in the channel of pair
2, at (74.1, 63.8) um.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              239432         46560           19.45%             0 /  0 /  0
   M3              373284         97627           26.15%             0 /  0 /  0
   M4              279461        113171           40.50%             0 /  0 /  0
   M5              309366         60653           19.61%             0 /  0 /  0
   M6              179011         66236           37.00%             0 /  0 /  0

Antennas
--------

ASAP7's technology LEF states no antenna rules and the kit has no diode cell, so ``check_antennas``
finds nothing and no repair runs. The stage stops on any violation that it reports.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - Router DRC
   * - ``9_groute``, first route
     - -12.4
     - -68.6
     - -40.2
     - -45.9
     - 0
     -
   * - ``9_groute``, repaired
     - +0.1
     - 0
     - -37.6
     - -44.8
     - 0
     -
   * - ``10_route``, extracted
     - -0.1
     - -0.1
     - -35.9
     - -43.7
     -
     - 0

The hold misses are the four ``rst_n`` feedthroughs to outputs. No timing repair runs on the routed
design, since the flow's extraction and the sign-off's differ by more than the 0.1 ps left at SS (the
sign-off reads +1.2 ps there).

From placement to GDS the stages take 22 s (tree), 20 s (global route), 13 s (detailed route), 9 s
(fill and extraction), 13 s (stream) and 17 s (three timing views and the LEF) on 8 threads.

Not checked here
----------------

The router's checker is the flow's only DRC. The kit's deck and LVS run in the sign-off.
