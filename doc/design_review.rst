=========================
Balcony-SER design review
=========================

The plan was reviewed against the statement of work before design work began, by working concrete
cases through it and recomputing its budgets. Findings R1 to R17 come from that review, and S1 to
S6 from a second pass over the fixed plan. A run named "engine bench" or "cluster bench" is a run of
``ser_engine_tb`` or ``ser_cluster_tb`` with the plusargs shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A close writes its patch before the line holding the reserved bytes is committed, and the
       commit then writes 0x80 0x00 over it. Most short nested messages leave with a zero length.
     - high
     - Patches are written only as masked SRAM writes after the line's commit, and an entry
       retires when both bytes are written.
     - engine bench, run test=nesting
   * - R2
     - An open with no close, a close on an empty stack, a ninth open or a cut across an open nest
       leaves a length unpatched. The drain never passes it, and within a few assignments every
       queue stops.
     - high
     - These cases set the error and retire every open entry unpatched. Ops after the cut are
       consumed without writing.
     - * engine bench, runs test=nesting and test=lengths
       * cluster bench, run test=random +seed=4
   * - R3
     - Two queues' messages share one engine and both queues' records head with it, so a fixed
       priority sends one queue's message out on the other's port.
     - high
     - Each engine keeps a record of queues, written with the queue's record of engines, and the
       order unit steers only while both heads agree.
     - * the protocol model (make model)
       * cluster bench, run test=queues
   * - R4
     - With ready registered in both the engine and the spine, the steering register sends two
       more beats after the engine lowers ready, and the third overflows the two-entry skid.
     - high
     - Ready is registered once, in the receiver, and the sender's output register holds on it.
     - * engine bench, run test=backpressure +seed=1
       * cluster bench, run test=backpressure +seed=3
   * - R5
     - With ``egr_ready[0]`` held low, queue 0's messages spread over every engine and the other
       queues wait behind them until the cluster stops.
     - high
     - Each queue has a home engine, and an engine holds one queue's messages at a time. Lending
       is limited further by S1.
     - cluster bench, run test=stall
   * - R6
     - A message of four NOPs writes no line and never ends. A message that ends on a row boundary
       can send its last row without ``last``.
     - high
     - An empty message leaves as one beat with ``last`` and 0 bytes. A full row is sent as
       non-last only when a later byte exists or the message has ended.
     - engine bench, run test=lengths
   * - R7
     - When a message follows at once, its first beat lands on the previous message's unwritten
       last line, and the old bytes leave with the new message.
     - high
     - Every message starts on a new row of the circular buffer, and the older partial line is
       written first (S5).
     - engine bench, run test=lengths
   * - R8
     - A clock gate that is closed in reset passes no edge, so a synchronously reset register
       behind it never resets.
     - high
     - The gate's enable is forced to 1 while its domain's reset is asserted.
     - * the four-state reset simulation
       * engine bench, run test=reset
       * cluster bench, run test=core_reset
   * - R9
     - Four SRAM columns with their pins facing the logic need about 1,248 nets across the last
       column on M6, against about 1,260 tracks left beside the straps.
     - high
     - One row of four facing pairs along the engine's north edge, with 10 um channels onto the
       logic and shared write nets in each pair.
     - the first engine floorplan's global route
   * - R10
     - When ``rst_n`` asserts between edges, the synchronously reset ``ing_ready`` flop still reads
       1 at the next edge, so the source counts a beat that the same edge discards.
     - medium
     - Every stream port's ready and valid outputs are gated with the synchronized reset.
     - * engine bench, run test=reset
       * cluster bench, run test=core_reset
   * - R11
     - A four-byte tag (field 300,000) and packed repeated elements, which have no tag, cannot be
       sent with one to three tag bytes.
     - medium
     - A tag length of 0, which serves packed elements and lets a longer tag travel as a CHUNK.
     - engine bench, run test=encodings
   * - R12
     - Counted from the first ingress beat, about 13 cycles of fill bring the figure below 128
       bytes per cycle, and a long bytes field does not fill whole beats.
     - medium
     - The run sends 4096-byte messages of 8-byte ops on all four queues with ``egr_ready`` high
       and measures from the first egress beat to the last beat of the final full message. The
       goal stays at 128.
     - cluster bench, run test=workload
   * - R13
     - With landings every 50 um, about 5.4 mV (0.77%) along the engine's M6 straps between
       landings is counted at neither level.
     - medium
     - M7 landings every 10 um for each net (every 20 um at first, which left the SRAMs at the
       engine's ends 18.7 um from a VSS landing), and the engine's IR check fed at the landing
       points.
     - the engine's IR run, which comes with the first full layout pass
   * - R14
     - A buffer frees a few cycles after its last line is read, so with two buffers 4-beat messages
       reach only about 85 bytes per cycle for the cluster.
     - medium
     - Replaced by the circular row buffer (S4). The specification gives the rate against message
       length.
     - * engine bench, run test=rate128
       * cluster bench, run test=rate128
   * - R15
     - Reads issued before ``out_ready`` falls return into a full output register and are lost.
     - low
     - The drain issues reads only against free space in its own output buffer.
     - * engine bench, run test=backpressure +seed=1
       * cluster bench, run test=backpressure +seed=3
   * - R16
     - Proposed to lock each level's cell count at its estimate, since twice the estimate lets a
       level grow far past its plan.
     - rejected
     - Synthesis settings alone move the count by half. The ceiling stays at twice each level's
       estimate, the size is steered by ``LANE_BYTES``, and the outline goal that joins the limits
       at RTL freeze holds it.
     - each level's sign-off, cell limit and outline goal
   * - R17
     - Proposed to lock goals on the sign-off command's clock latency, skew and utilization, so
       that no level passes with too much insertion delay or skew.
     - rejected
     - Those figures count one level's registers and the bounding box, so they do not measure the
       targets as stated. The project's scripts measure insertion and skew from the cluster pin
       across both levels, and utilization from the cells.
     - the project's insertion, skew and utilization scripts
   * - S1
     - When any engine that holds nothing can be lent, a permanently stalled egress port takes
       each engine as it empties, until every engine holds that queue's messages and the cluster
       stops.
     - high
     - Only an engine whose own queue is disabled, with no re-enable pending, is lendable, and a
       re-enable waits until the home engine holds no other queue's message.
     - * the protocol model (make model)
       * cluster bench, runs test=stall and test=lending
   * - S2
     - An AHB access accepted while the register block is in reset is lost but answered OKAY, so
       a write made as ``hresetn`` ends silently does nothing.
     - medium
     - The address phase is sampled by registers without reset, ``ahb_readyout`` is held 0, and
       the access is performed once the reset ends.
     - cluster bench, run test=fabric_reset
   * - S3
     - Closed messages waiting for their patch stay on the 8-entry stack, so a close followed by an
       open at depth 8 counts as a ninth open and a legal message ends with an error.
     - high
     - Closed entries move to a separate patch queue of 8, and only open messages count toward the
       depth.
     - engine bench, runs test=nesting and test=limits
   * - S4
     - With two whole-message buffers, a message of fewer than about ten beats waits for a buffer
       to free, so short messages cannot keep four ops per cycle.
     - medium
     - One circular buffer of 256 rows over both 4 KB buffers, each message starting on a new row,
       and a descriptor queue of 32 messages. Every length runs at one beat per cycle.
     - * engine bench, runs test=rate128 and test=lengths
       * cluster bench, run test=rate128
   * - S5
     - The plan writes one message's last partial line and the next message's first line in the
       same cycle, but each SRAM pair has one set of write address, data and mask nets.
     - high
     - One line commit per cycle, the older partial line first. A message fills no more rows than
       it has passes, so lines never outnumber beats.
     - engine bench, runs test=lengths and test=backpressure +seed=1
   * - S6
     - The cluster's IR check must add each engine's current, but the plan states a figure only
       for the SRAMs.
     - medium
     - The sign-off command takes each hardened engine's own power from the engine's sign-off run
       by default, and the cluster's configuration will name it. Each engine's figure is its cells
       at workload activity plus 8 x 1.5 mW of SRAM. Not yet run.
     - the cluster's IR run and the engine's IR run, which come with the first full layout pass
