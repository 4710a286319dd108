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
without overflow. The tightest gcells (91% of what the router can fill) stand in the channel of pair
2, at (74.1, 66.1) um.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              239575         46584           19.44%             0 /  0 /  0
   M3              373284         97160           26.03%             0 /  0 /  0
   M4              279461        113173           40.50%             0 /  0 /  0
   M5              309366         60675           19.61%             0 /  0 /  0
   M6              179011         65449           36.56%             0 /  0 /  0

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
     - -5.6
     - -24.0
     - -40.2
     - -45.5
     - 0
     -
   * - ``9_groute``, repaired
     - +5.7
     - 0
     - -34.9
     - -43.2
     - 0
     -
   * - ``10_route``, extracted
     - +9.5
     - 0
     - -34.0
     - -42.1
     -
     - 0

The hold misses are the four ``rst_n`` feedthroughs to outputs and one ``out_ready`` end (2 ps at FF). No timing
repair runs on the routed design: the flow's timer reads the ports differently from the sign-off (see
the tools' README), and the ends that it would repair are those that the budget leaves no room for.

From placement to GDS the stages take 33 s (tree), 16 s (global route), 15 s (detailed route), 8 s
(fill and extraction), 12 s (stream) and 17 s (three timing views and the LEF) on 8 threads.

Not checked here
----------------

The router's checker is the flow's only DRC. The kit's deck and LVS run in the sign-off.
