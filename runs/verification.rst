Verification runs
=================

Testbenches
-----------

Both testbenches were written from the specification by engineers who did not write the RTL, and
check every output against the reference model (``model/ser_model_pkg.sv``) in every cycle where
the specification defines it. The figures below come from the sign-off's ``bench`` check in the
integration run of commit 481f0d4 (Verilator), with ``LANE_BYTES`` at 12.

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Bench
     - Runs
     - Result
     - Figures
   * - ``ser_engine_tb``
     - 8, now 9 with ``test=limits``
     - every run passes
     - ``egress_bytes_per_cycle`` 32, ``rate128_bytes_per_cycle`` 32, ``rate32_bytes_per_cycle`` 32
   * - ``ser_cluster_tb``
     - 10
     - every run passes
     - ``egress_bytes_per_cycle`` 128, ``rate128_bytes_per_cycle`` 128, ``rate32_bytes_per_cycle`` 128

Every run also passed in the team simulator in four states. The cluster bench needs a timescale
of 1ps/1ps there, since it writes every delay in picoseconds and has no timescale of its own.

The engine bench first failed every run on one check: it expected ``evt_message`` in the same
cycle as the last beat's transfer, while the engine pulses it one cycle later. A same-cycle pulse
would be a combinational path from ``out_ready`` (an input with a 470 ps budget) to an output, so
the interface was changed to the registered pulse, and the bench's check moved one cycle later.

Coverage and mutants
--------------------

Coverage was run by the sign-off at both levels (``--only coverage``), and both reached the 90%
bars for lines and branches. It is not yet part of the integration checks, since it joins them at
RTL freeze.

The mutant check passes its bars at both levels. The survivors of the draw and the tests that
answer them are listed below.

.. list-table:: Mutant bars (caught of those drawn)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Draw
     - All (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - ``ser_engine``
     - before the new tests
     - 26
     - 18
   * - ``ser_engine``
     - after
     - 28
     - 19
   * - ``ser_cluster``
     - before the new tests
     - 26
     - 18
   * - ``ser_cluster``
     - after
     - 27
     - 19

The "after" draws ran on the RTL of commit 0f6e47f, and the "before" draws on slightly older RTL,
so a few mutants differ between them. Each survivor got a test where some port behaviour shows
it. The engine bench gained the run ``test=limits`` for that.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Mutant
     - Test, or why no port shows it
   * - engine
     - ``~xb_last`` stuck in ``u_staging.message_open_next``
     - caught by ``test=limits``: a run of short messages with ``out_ready`` low, then a long one,
       must be taken without a gap
   * - engine
     - ``slice_accept && xb_enable[j]`` stuck at 1 in ``u_staging.line_q``
     - caught by ``test=limits``: a full ring with patches blocking the commit, on every line and
       lane
   * - engine
     - ``closes_incoming[1]`` stuck at 0 in the patch-hold sum
     - caught by ``test=limits``: three slices of three closes overflow the patch queue and the
       drain stops
   * - engine
     - ``queue_row_q[k] == drain_pointer`` stuck at 1 in ``u_drain.drain_blocked``
     - caught by ``test=limits``: a plain message must drain at one beat per cycle while the next
       message closes nests
   * - engine
     - ``read_lower_q`` stuck at 1 at SRAM 3's read enable
     - known survivor: it only adds reads whose data is never captured
   * - engine
     - ``if (event_open_q[i])`` stuck at 0 in ``u_fixup.level_next``
     - known survivor: the error in the same slice resets the depth in that cycle, and the stack
       writes have their own guards
   * - engine
     - ``level_q[8]`` stuck at 0 in ``stack_offset_next``
     - known survivor: at depth 8 no stack entry is written anyway. The prover decided it once and
       left it undecided once
   * - engine
     - ``out_bytes`` bit 2 reset to 1
     - known survivor: visible only while ``out_valid`` is 0 before the first beat, where the
       interface does not define ``out_bytes``
   * - cluster
     - ``egress_engine[3]`` bit inverted in ``u_dispatch.release_engine``
     - caught by ``test=lending``, which now lends each engine alone to each other queue
   * - cluster
     - ``issue_empty`` stuck at 0 in ``u_drain``
     - caught by ``test=queues``, which now ends every queue with an empty message
   * - cluster
     - the counter snapshot gate's clock inverted
     - known survivor: the snapshot is taken at the falling edge inside its capture window, and
       the value read is the same
   * - cluster
     - two bits of the 32-byte pass limit in ``ser_ingress``
     - known survivors: on that path the sum is either 0 or at most 26 against the limit of 32
   * - cluster
     - ``ir_valid`` stuck at 1 in ``ir_valid && open``
     - known survivor: it changes a lane only during bubbles, and all that follows is gated by
       valid
   * - cluster
     - ``u_core_reset_sync.test_mode_n`` stuck at 1 at the reset bypass (drawn since the
       register block's one-word crossings, sign-off in ``make signoff`` on 87a4ad0)
     - no test: ``test_mode`` is 0 in every run of the cluster bench, where ``test_mode_n`` is 1
       anyway, and the locked bench has no run in test mode. Only the bypass in test mode shows
       it. ``make scan-shift`` drives ``test_mode`` at 1, but on the layout netlist, not on the
       mutants

Protocol model
--------------

``make model`` checks the dispatch and order protocol in two Murphi models (message level and
cycle level). Every property holds with the lending rule as the specification states it. The
first wording of the rule, which lent an engine whose queue's re-enable was already written, failed
in both models. The three traces are in ``tests/cases/protocol/``, and their status as cluster
bench tests is listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Trace
     - Cluster bench run
     - What the test shows
   * - ``no_loan_while_reenable_pending``
     - ``test=lending``
     - With queue 0 disabled and its engine lent to queue 2, a written re-enable shows as pending,
       no further message is lent to engine 0, and the enable takes effect within the stated lag
       once engine 0's six borrowed messages have left.
   * - ``enabled_queue_engine_not_lent``
     - ``test=lending``
     - The re-enable write is swept across the cycle in which a loan is made, in 12 steps. Each
       step ends either with the enable in effect and no message of another queue in engine 0, or
       with the enable pending behind the loan, and both outcomes occur.
   * - ``reenable_takes_effect``
     - ``test=stall``
     - Behind a port that never recovers, the re-enable stays pending with the engine lent, the
       queue accepts nothing, and ports 2 and 3 keep 32 bytes per cycle in order.

Every STATUS read in every run is also held to the rule that a queue never shows its enable in
effect together with its engine lent or its enable pending. Each new check was seen to fail on a
stand-in with the first wording of the lending rule. The bench cannot see from the ports whether a
sweep step hits the exact cycle in which a loan and a re-enable meet, so that cycle rests on the
model.

Protocol model run time
-----------------------

``make model`` took longer than the five minutes that the specification allows it, so it was cut
down in two steps. The verifiers are now built side by side before the runs, and the two largest
runs leave out the port that stalls for good (the specification gives the reasons in Runs without
a stalled port). Each column is one ``make model`` from an empty ``build/model`` with 4 threads,
on the project's machine while layout and sign-off runs of other work shared it, so the times
vary by a few percent between runs.

.. list-table:: ``make model``, states and seconds of each run
   :header-rows: 1
   :widths: 31 23 23 23

   * - Run
     - Full size, 0935b9d
     - Verifiers built first, 4dd34d2
     - No stalled port in two runs, b6d16ed
   * - ``messages_3q_cap2``
     - 923,904 in 40 s
     - 923,904 in 38 s
     - 923,904 in 36 s
   * - ``messages_3q_2beat``
     - 3,668,928 in 148 s
     - 3,668,928 in 145 s
     - 917,232 in 28 s
   * - ``messages_2q_cap2_2beat``
     - 87,012 in 3 s
     - 87,012 in 2 s
     - 87,012 in 2 s
   * - ``pipeline_2q``
     - 604,944 in 179 s
     - 604,944 in 172 s
     - 201,648 in 62 s
   * - The seven runs that must fail
     - 9 s, each fails as expected
     - 6 s, each fails as expected
     - 6 s, each fails as expected
   * - Generating and compiling the verifiers, and the rest
     - 94 s
     - 29 s
     - 22 s
   * - Whole ``make model`` (``time``)
     - 7 min 53 s
     - 6 min 32 s
     - 2 min 36 s

The middle column was measured on the same change before the branch was rebased onto the later
layout work (then commit 0b871fe), which touches nothing that the model reads. The last column was
run on b6d16ed, which holds the change of b682b3e and only records after it. It was run as
1afc520, before a rebase that brought in only run records, and the same change took 2 min 42 s
before the rebase ahead of that. In the larger passing runs, half or more of the time goes
to the liveness step that follows the search of the states (77 of 148 s in the full
``messages_3q_2beat``, 44 of 62 s in the smaller ``pipeline_2q``).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Check
     - Result
     - Notes
   * - Scan shift (``make scan-shift``)
     - pass at both levels
     - Engine chains of 1,759, 1,759, 1,759 and 1,757 flops, inverting. Cluster spine chains of
       2,616 (four on ``clk``, not inverting) and 563 (``hclk``, inverting), and the 16 engine
       chains through the instances. A netlist with two crossed chains is rejected.
   * - Four-state reset (``make four-state``)
     - pass at both levels, RTL and synthesized
     - It first failed on the engine: ``out_last``, ``out_error`` and ``out_bytes`` stayed unknown
       after reset, because the drain's idle output register reloaded from an unreset register.
       The drain was fixed (commit 0f6e47f). A cluster RTL with the egress ``last`` reset removed
       is rejected.
   * - Equivalence of the placed engine with its RTL
     - pass (exit 0)
     - Registers free, scan_en held at 0, two reset cycles, X in the RTL taken as any value.

Integration check run time
--------------------------

``make ci`` aims at 20 minutes. Each figure below comes from ``make ci``, or one lane of it, from
an empty build folder on the project's machine. The thread count was held at 6 in all, because
layout and sign-off runs of other work shared the machine, while the integration machine gives
``make ci`` 12 threads.

Run one step after another at commit 0935b9d, with ``CI_JOBS`` at 6 and six threads for synthesis,
layout and equivalence, ``make ci`` took 24 min 52 s. The two function checks took 857 s of it,
nearly all in their mutant draws, and the two early sign-offs took 358 s, while synthesis, layout
and the project's own checks took 276 s. No step reads what a function check writes, and each
early sign-off needs only its level's placed DEF.

``scripts/ci.sh`` therefore runs three lanes side by side: the engine's function check, the
cluster's function check, and the layout steps in their old order, which end with both early
sign-offs at once. ``CI_JOBS`` (12) is shared out equally, so that each lane gets a third, and each
early sign-off gets half of the layout lane's third. Every step keeps its command and its checks,
and only the threads that it is given change. The make calls of the layout lane still run one at a
time, since two make calls at once would race on the stamps. The step times are now printed at
the end of every run.

.. list-table:: ``make ci``, seconds of each step
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - One after another, 6 threads each (0935b9d)
     - Three lanes, ``CI_JOBS`` 6 (b6d16ed)
     - One lane alone at the share of ``CI_JOBS`` 12 (e3c86c9)
   * - Engine lock, design, bench, coverage, mutants
     - 381
     - 743
     - 557
   * - Cluster lock, design, bench, coverage, mutants
     - 476
     - 970
     - 604
   * - Engine synthesis and placement
     - 42
     - 44
     - 41
   * - Engine floorplan and scan rules
     - 8
     - 5
     - 7
   * - Engine equivalence
     - 19
     - 21
     - 17
   * - Cluster synthesis and placement
     - 84
     - 91
     - 68
   * - Cluster floorplan, scan and SLVT rules
     - 17
     - 15
     - 12
   * - Scan shift simulation
     - 97
     - 88
     - 57
   * - Four-state reset simulation
     - 9
     - 8
     - 7
   * - Engine early sign-off
     - 165
     - 459
     - 276
   * - Cluster early sign-off
     - 193
     - 513
     - 338
   * - Whole run, or longest lane
     - 1,492 (24 min 52 s)
     - 971 (16 min 11 s)
     - 604, the cluster's function check (layout lane 547, engine's 557)

With 6 threads in all, the lanes cut ``make ci`` from 24 min 52 s to 16 min 11 s, and every step
passed in both runs. The three-lane run was made as 1afc520, before a rebase that brought in only
run records. The same change took 16 min 56 s and 17 min 9 s before the two rebases ahead of that,
which brought in layout work (commits dc60d81 and e3c86c9), and the lanes alone were timed on the
second of these. At the share that 12 threads give, each lane took 9 to 10 minutes alone,
so ``make ci`` should take about 10 to 12 minutes on the integration machine, where the lanes also
compete for memory and disk. That figure is an estimate: ``make ci`` was not run with 12 threads
here, and ``.ci/run`` (which installs packages first) was not run at all.

The protocol model runs outside ``make ci``, so its shorter run time does not enter these figures.
