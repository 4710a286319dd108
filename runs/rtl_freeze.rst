RTL freeze
==========

The RTL of both levels is frozen from the commit that adds this record. A later change to ``rtl/``
needs a reason from a report, a review or a failing test, named in its commit and added to the
table below.

Changes during the first full layout pass
-----------------------------------------

Each change of the first full pass, with the report line that called for it.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Commit
     - Change
     - Report line that called for it
   * - fcf1bdf
     - Dispatch picks its candidates from registered state; ``ing_valid`` and an engine's
       ``in_ready`` come last in the choice.
     - Synthesis estimate of the cluster: worst path ``ing_valid[q]`` to
       ``u_dispatch.source[e][*]``, -43 to -155 ps before any register.
   * - 0f6e47f
     - The drain resets its egress flags and loads its output register only with a real beat.
     - ``make four-state``: ``out_last``, ``out_error`` and ``out_bytes`` unknown after reset at
       the engine.
   * - 0d3da1b, c608b9c
     - The reset synchronizer's test bypass is drawn from cells, as an AND-OR with no consensus
       term. (0d3da1b first gave the core's synchronizer four copies of its second flop to gate
       the ports; c608b9c took them out again, and the ports share the synchronized reset as
       before.)
     - The cluster's first whole sign-off, ``crossings``: ``hresetn (asynchronous) to
       u_regs.u_counters.request (hclk), rst_n (asynchronous) to
       u_regs.u_counters.g_snapshot[9].u_snapshot_gate.u_gate.ENA (clk)``, through the bypass
       multiplexer that synthesis drew with a consensus term; and, for the copies, ``stage 1 of 2
       (u_core_reset_sync.capture) must feed one flip-flop of its own clock and nothing else``.

The flat timing miss from ``rst_n`` (run E, ``-562.1 slack (VIOLATED)`` at ``ing_ready[1]``) was
answered in the constraints, not the RTL: ``rst_n`` now counts from the clock's source edge and is
bounded at two periods, within which the assertion reaches every register and closes the ports
(``doc/spec.rst``, clocks and resets). The synthesis script's change that keeps the clock gate and
synchronizer wrappers as written (in ``tools/``) is no RTL change.

Coverage at freeze
------------------

The sign-off's coverage check (``signoff run ... --only coverage``) on the frozen RTL, which CI now
runs at both levels:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines
     - Branches
     - Run
   * - ``ser_engine``
     - 100.0%
     - 100.0%
     - engine sign-off, third run (``runs/engine_signoff.rst``); the engine's RTL has not changed
       since
   * - ``ser_cluster``
     - 100.0%
     - 99.7%
     - ``--only coverage,bench,structure`` on 0d3da1b; CI runs it on every commit

The bars are 90% of lines and of branches at each level.
