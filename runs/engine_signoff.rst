Engine sign-off
===============

The finished engine (``make final``) was run through the whole sign-off twice with
``signoff run signoff/ser_engine.toml -j 6 --out build/signoff/ser_engine_full``, first as the flow
first finished it and again after the fixes below. Each run took 27 to 29 minutes. Neither was
recorded (``--record``), so the check ``record`` fails on both. Paths through the SRAMs rest on their
typical-only view, and their figures are estimates.

First run
---------

The first run passed 24 checks and failed ``electrical``, ``slack``, ``ir`` and ``record``:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between: evt_error, evt_message, in_ready, out_ready, out_valid and 1 more
   fail output_hold/func/FF: -0.031581 ns (at least 0), rst_n to evt_message; 30 of 273 endpoints miss, by 0.1717 ns in all
   fail hold/func/FF: -0.002232 ns (at least 0), out_ready to u_drain.fifo_count_q[2]$_SDFF_PP0_/D; 2 of 15235 endpoints miss
   fail drop/VDD: 1.7817 % (at most 1), 12.5 mV at u_bufmem.g_sram[1].u_sram.u_macro (32.206, 78.192)
   fail drop/VSS: 1.9473 % (at most 1), 13.6 mV at u_bufmem.g_sram[1].u_sram.u_macro (32.206, 77.808)

Every port now gets a buffer before the clock tree. Besides the electrical check, the output buffers
lengthen the short paths to the outputs, and the 26 output ends that missed hold at FF by a few ps,
along with the two ``out_ready`` ends, now meet it. The flow's timer had read those output ends as met
by about 30 ps (see the note on timing in the tools' README). One new end, from ``in_valid``, misses
instead.

The drop ran along the M6 straps from the landings and through the SRAM straps into the SRAMs' rails.
The M6 straps went from 0.288 to 0.544 um and the SRAM straps from 0.12 to 0.216 um, the widest that
the layers allow. With landings every 10 um for both nets, which the spine's straps briefly had, that
grid dropped 0.93%. On the cluster's landings (below) it drops 2.35%. Halving the pitch of the core's
M5 straps and of the SRAM straps as well took that only to 2.24%, so it was not kept.

Second run
----------

The second run passed 25 checks and failed ``slack``, ``ir`` and ``record``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First run
     - Second run
     - Limit
   * - Setup slack, SS (ps)
     - +11.6
     - +1.2
     - 0
   * - Hold slack, FF (ps)
     - -31.6
     - -22.0
     - 0
   * - Hold ends missing, all modes and corners
     - 76
     - 18
     - 0
   * - Ports without a buffer
     - 6
     - 0
     - 0
   * - IR drop, VDD (%)
     - 1.78
     - 0.89
     - 1
   * - IR drop, VSS (%)
     - 1.95
     - 2.35
     - 1
   * - Clock slew at TT (ps)
     -
     - 32.4
     - 60
   * - Clock skew (ps)
     -
     - 23
     -
   * - Port register spread, SS (ps)
     -
     - 9.9
     - 47
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power at TT (mW)
     - 78.6
     - 78.9
     -

The landings of the first run stood every 20 um for both nets from about 2 um, as the spine's M7
straps then lay. The second run takes the cluster's landing straps, VDD every 20 um from 8.7 um and
VSS every 20 um from 18.7 um, so no VSS landing stands within 13 um of SRAM 0 at the west end.

Remaining misses
----------------

``rst_n`` gates ``in_ready``, ``out_valid``, ``evt_message`` and ``evt_error`` in the RTL, so each is a
path from an input port to an output port through one gate. Both budgets have a minimum of 0 from the
mean clock arrival, and the reference pin gets no reconvergence credit, so hold needs the 50 ps
latency window and the derates on the tree in delay: 22 ps more at FF than the paths have. Setup at
SS leaves only 60 to 75 ps on the same paths (250 ps in, 470 ps out), which the delay that hold needs
at FF nearly takes up. The interface specifies ``evt_message`` from a flop, so the RTL can take
``evt_message`` and ``evt_error`` off this path. For ``in_ready`` and ``out_valid`` the budget of
``rst_n`` has to leave the room.

``in_valid`` reaches ``u_ingress.ready_q`` by a short path and a long one that end in the same gate.
Hold at FF misses by 8.9 ps, and setup at SS has 13.8 ps in the flow's timer, which is about what the
hold delay would take there, so the repair takes its cells back.

Each SRAM draws 7.35 mW in the IR check: 5.85 mW of internal power from the kit's Liberty view plus
the 1.5 mW that the limits add to every instance. The specification assumes 1.5 mW per SRAM. The
eight SRAMs thus give 58.8 of the engine's 78.9 mW, and the worst drop is at the SRAM node farthest
from a VSS landing.

Not run
-------

The flat timing of the engine in the cluster, its boundary slack against these figures and the
IR drop from the bumps through the cluster are not part of this sign-off.
