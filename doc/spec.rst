=========================
Balcony-SER specification
=========================

Balcony-SER is the Protocol Buffers serializer cluster of the RPC offload chip, which has one
cluster for each of its two 800 Gb/s ports. Software describes a message as a stream of field ops,
and the cluster returns the message's wire bytes. Four hardened engines (``ser_engine``) stand two
on each side of a spine (``ser_cluster``). Each engine takes one 384-bit beat of four ops per
cycle, encodes the ops in four lanes, packs their bytes through a crossbar into a staging ring and
writes them 32 bytes at a time into eight 128x64 two-port SRAMs, where the length of each nested
message is patched once it is known. A drain sends the stored bytes on a 256-bit port at one beat
per cycle. The spine steers four ingress queues to the engines, puts each queue's messages back in
order on four egress ports and holds the AHB-Lite registers on the 500 MHz fabric clock. The
cluster is built in ASAP7 at 1.0625 GHz with 32 SRAM macros and about 163,000 placed cells at
route, where about 121,000 were estimated.
Messages longer than 4096 bytes are cut and left to the software path.

Every size below is a constant of the package ``ser_pkg``, which the RTL imports. The lane output
width ``LANE_BYTES`` is 12. Trial synthesis of every width from 8 to 12 gave engines of 24,551 to
25,660 cells, and 12 came nearest the planned 26,000 (see the trial synthesis record in ``runs/``). The
ports, handshakes and registers are given in *Balcony-SER interface*, and the faults found in the
plan, with their fixes, in *Balcony-SER design review*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Hardened engine (one abstract, four instances)
     - ``ser_engine``
   * - Top level
     - ``ser_cluster``
   * - Engine instances, index 0 to 3
     - ``u_engine_nw``, ``u_engine_sw``, ``u_engine_ne``, ``u_engine_se``
   * - Core clock and reset
     - ``clk`` (941 ps) and ``rst_n``
   * - Fabric clock and reset
     - ``hclk`` (2.0 ns, asynchronous to ``clk``) and ``hresetn``
   * - Modes
     - ``func``, and ``shift`` (scan shift with every clock at 10 ns)


Ops
===

A beat carries four 96-bit ops. Op i is in bits ``96*i +: 96`` of the beat, and op 0 comes first
in byte order.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - value
     - The 64-bit value, or up to 8 bytes of a bytes field (byte 0 in bits 7:0, sent first)
   * - 87:64
     - tag
     - Pre-encoded tag bytes (tag byte 0 in bits 71:64, sent first)
   * - 89:88
     - tag_len
     - Number of tag bytes to send, 0 to 3
   * - 92:90
     - wtype
     - Encoding of a FIELD, or the byte count minus 1 of a CHUNK. Other kinds ignore it.
   * - 95:93
     - kind
     - Op kind

Every kind that emits bytes sends its ``tag_len`` tag bytes first.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - kind
     - Name
     - Output
   * - 0
     - NOP
     - Nothing
   * - 1
     - FIELD
     - Tag, then the value in the encoding that ``wtype`` selects
   * - 2
     - HEADER
     - Tag, then the varint of the value, 1 to 10 bytes. The value is the length of the bytes field
       whose data follows as CHUNK ops.
   * - 3
     - CHUNK
     - Tag, then ``wtype`` + 1 bytes of the value (1 to 8), byte 0 first
   * - 4
     - OPEN
     - Tag, then the two reserved length bytes 0x80 0x00 (a two-byte varint of 0)
   * - 5
     - CLOSE
     - Nothing. The innermost open message's length is patched.
   * - 6, 7
     - reserved
     - Nothing, as NOP

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - wtype
     - Name
     - Bytes
     - Encoding of a FIELD
   * - 0
     - VARINT
     - 1 to 10
     - Varint of the value as an unsigned 64-bit number
   * - 1
     - SINT32
     - 1 to 5
     - Zigzag of value[31:0] as a signed 32-bit number n, that is (n << 1) ^ (n >>> 31) on 32 bits,
       then varint
   * - 2
     - SINT64
     - 1 to 10
     - Zigzag of the value as a signed 64-bit number, then varint
   * - 3
     - FIXED32
     - 4
     - value[31:0], least significant byte first
   * - 4
     - FIXED64
     - 8
     - The value, least significant byte first
   * - 5 to 7
     - reserved
     - 1 to 10
     - As VARINT

Software sign-extends a negative int32 or int64 into the value, so it takes 10 bytes as VARINT. A
``tag_len`` of 0 serves the elements of a packed repeated field, which you place between an OPEN
and a CLOSE. If you need a tag of 4 or 5 bytes, send it as a CHUNK followed by an op with
``tag_len`` 0. One op emits at most 13 bytes (3 tag bytes and a 10-byte varint).

Examples
--------

The op that encodes field 1 as the varint 150 has kind 1, wtype 0, tag_len 1, tag 0x08 and value
150, which is ``96'h2100_0008_0000_0000_0000_0096``. It emits ``08 96 01``. The ops below emit the
bytes shown.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Op
     - Bytes out
   * - FIELD SINT32, tag 0x10, value 0xFFFF_FFFF (n = -1, zigzag 1)
     - ``10 01``
   * - FIELD SINT64, tag 0x18, value 0xFFFF_FFFF_FFFF_FFFE (n = -2, zigzag 3)
     - ``18 03``
   * - FIELD FIXED32, tag 0x25, value 0x1234_5678
     - ``25 78 56 34 12``
   * - FIELD VARINT, tag 0x08, value 0xFFFF_FFFF_FFFF_FFFF (an int64 of -1)
     - ``08 FF FF FF FF FF FF FF FF FF 01`` (11 bytes)
   * - HEADER, tag 0x2A, value 5, then CHUNK, tag_len 0, wtype 4, value 0x6F_6C6C_6568
     - ``2A 05 68 65 6C 6C 6F`` (the bytes field "hello")

A nested message is encoded in one beat as follows. Op 0 is FIELD VARINT with tag 0x08 and value
1, op 1 is OPEN with tag 0x12, op 2 is FIELD VARINT with tag 0x08 and value 150, and op 3 is CLOSE,
with ``in_last`` set. Before the patch the message is ``08 01 12 80 00 08 96 01``. The reserved
bytes are at offsets 3 and 4 and the close is at offset 8, so the length is 8 - (3 + 2) = 3 and the
patched bytes are 0x83 0x00. The engine sends ``08 01 12 83 00 08 96 01`` as one beat with 8 bytes
and ``last`` set.


Messages
========

``in_last`` marks a message's final beat, and the next message starts on a new beat. All four ops
of the last beat belong to the message, so you fill it with NOPs. A message of N bytes leaves as
N / 32 beats rounded up, every beat but the last carrying 32 bytes. A message with no output bytes
leaves as one beat with ``last`` set, 0 bytes and all data zero. Message offsets count the
message's output bytes from 0.

Nesting and patching
--------------------

An OPEN pushes the offset of its first reserved byte onto a stack of open messages, at most 8
deep. A CLOSE pops the innermost entry and computes the length L = c - (r + 2), where c is the
message offset at the close and r the offset of the first reserved byte. The length is written as
a two-byte varint, byte 0 = 0x80 | L[6:0] and byte 1 = L[13:7], so lengths below 128 take the
non-minimal form. Because messages are cut at 4096 bytes, L is always below 4096.

The popped entry moves to a separate patch queue of 8 entries and waits there until both of its
bytes are written. Only OPEN messages count toward the depth of 8, so a CLOSE followed by an OPEN
at depth 8 is legal. A patch is written only as a masked SRAM write after the line that holds the
byte has been written, and an entry retires once both of its bytes are written. The patch is
written one cycle after the write that makes it eligible.

The ingress stalls before the patch queue can overflow. The hold is a flop output and a slice can
carry four closes, so it rises once the entries in the queue, plus the closes in the slice already
taken and in the slice being taken, exceed 4.

A patch can wait on the line that is still being filled. If the queue's oldest entry waits on that
line and nothing else needs the write port, the bytes of the line so far are written early, with a
byte mask, and the line's later commit masks those bytes out. Without this early write, a message
that begins with ten empty nests inside one line would fill the patch queue, stall the ingress and
never complete the line that the patches wait for.

Errors and the cut
------------------

The cases below set the message's ``error``. The egress reports it with the message's last beat
and reports 0 on every other beat.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Error
     - Bytes
   * - A ninth OPEN
     - nesting
     - Encoded normally, up to the cut
   * - A CLOSE while the stack is empty
     - nesting
     - Encoded normally, up to the cut
   * - Message end with open entries
     - nesting
     - Encoded normally
   * - A byte at message offset 4096 or beyond
     - cut
     - Exactly 4096 bytes leave

After a nesting error every open entry is retired unpatched, so its reserved bytes stay 0x80 0x00.
For the rest of the message an OPEN emits its tag and 0x80 0x00 but pushes nothing, and a CLOSE
does nothing. Entries already in the patch queue are still written.

At the cut, bytes at message offsets of 4096 and above are dropped. The ops after the cut are
consumed without writing, in the same passes, with their ``evt_split`` pulses, every open entry is retired unpatched, and later OPEN and CLOSE ops do
nothing. An OPEN whose two reserved bytes do not both lie below 4096 pushes nothing, and the part
of them below 4096 is sent as written. A message of exactly 4096 bytes is not cut, and a CLOSE at
offset 4096 that comes before any dropped byte is a normal close.


Engine pipeline
===============

The path from the cluster's ingress pin to the staging write takes 9 clock edges, the most that
is allowed. The spare edge went to the engine's ingress, where each op's encoded size is worked out
from the skid buffer before the beat enters the input register, because the pass plan could not
wait for the lane encoders. Every level boundary is registered on both sides.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - Edge
     - Level
     - Register
     - Work before the edge
   * - E1
     - cluster
     - Ingress register, one per queue
     - Sample ``ing_*`` below the north pins, with a two-entry skid buffer
   * - E2
     - cluster
     - Steering register, one per engine (``ser_dispatch``)
     - Select the queue assigned to the engine
   * - E3
     - engine
     - Skid buffer (``ser_ingress``)
     - Register ``in_*`` into a two-entry skid buffer
   * - E4
     - engine
     - Input register (``ser_ingress``)
     - Work out each op's encoded size and whether it is wider than a lane, plan the passes
   * - E5
     - engine
     - Lane register (``ser_lane``, four)
     - Zigzag, varint and fixed bytes from the registered sizes, tag placement, lane byte count
   * - E6
     - engine
     - Offset register (``ser_offset``)
     - Prefix sums of the lane counts, running offset added in one cycle
   * - E7
     - engine
     - Crossbar 1 (``ser_xbar``)
     - Shift each lane to its offset within the beat
   * - E8
     - engine
     - Crossbar 2 (``ser_xbar``)
     - Rotate by the message offset mod 32, byte enables
   * - E9
     - engine
     - Staging ring (``ser_staging``)
     - Write the staging ring

Split fields
------------

A lane whose op needs more than ``LANE_BYTES`` bytes is split. While the input register holds the
beat, the engine processes it in passes, one per cycle. A pass emits the lanes up to and including
the first lane that overflows, and of that lane only its first ``LANE_BYTES`` bytes. The next pass
emits the rest of that lane and goes on with the following lanes by the same rule. A pass also
ends before a lane that would take it past 32 bytes, since ``LANE_BYTES`` is above 8. With 12, only
an op of 13 bytes (a three-byte tag and a ten-byte varint) is wider than a lane. Each extra pass costs one ingress stall cycle and
gives one ``evt_split`` pulse.

Front-to-back slice
-------------------

The E8 register passes one slice per cycle from the front of the engine (lanes, offsets,
crossbar) to its back (staging, fixup, buffer, drain). Events are given in lane order, in the
pass that completes the lane. The front drops every event whose bytes lie, even in part, at or
beyond offset 4096, and every event after the cut.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Width
     - Meaning
   * - ``xb_valid``
     - 1
     - A slice is present
   * - ``xb_data``
     - 256
     - Byte lane j holds the byte whose message offset is j mod 32
   * - ``xb_enable``
     - 32
     - Lanes that hold a new byte
   * - ``xb_offset``
     - 13
     - Message offset of the slice's first byte, 0 to 4096
   * - ``xb_count``
     - 6
     - Number of bytes in the slice, 0 to 32
   * - ``xb_first``
     - 1
     - First slice of a message
   * - ``xb_last``
     - 1
     - Last slice of a message, which may carry no byte
   * - ``xb_cut``
     - 1
     - With ``xb_last``, the message was cut at 4096
   * - ``xb_event_kind``
     - 4 x 2
     - For each lane in op order, 0 none, 1 open, 2 close
   * - ``xb_event_offset``
     - 4 x 13
     - For an open, the offset of its first reserved byte. For a close, the offset at the close.
   * - ``xb_hold``
     - 1
     - From the back, a flop output. While it is 1 every front register keeps its value and the
       back ignores ``xb_valid``.


Buffer and drain
================

The eight SRAMs of an engine form one circular buffer of 256 rows of 32 bytes. Row r is at SRAM
address r mod 128, in the SRAMs below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rows
     - Bytes 0 to 7
     - Bytes 8 to 15
     - Bytes 16 to 23
     - Bytes 24 to 31
   * - 0 to 127 (buffer A)
     - SRAM 0
     - SRAM 1
     - SRAM 2
     - SRAM 3
   * - 128 to 255 (buffer B)
     - SRAM 4
     - SRAM 5
     - SRAM 6
     - SRAM 7

Every message starts on a new row, and its rows follow the first one circularly. A descriptor
queue holds up to 32 messages in an engine. The staging ring holds 4 lines of 32 bytes. It covers
the line being filled and the line being committed, and it absorbs the write cycles of one close
without an immediate ingress stall. An empty message takes no row. A row is free again once the
drain has issued its read.

The back end raises ``xb_hold`` when any of these holds:

* the ring's held rows plus a new row would reach 4,
* the buffer would run more than 256 rows ahead of the drain,
* 32 messages are held and none of them is still open,
* the patch queue could overflow, as described under nesting.

Writes
------

SRAM k and SRAM 4+k form pair k, which shares its write address, data and mask nets, and only the
write enables differ. Each cycle the write port therefore takes at most one of the following:

* a line commit, one row written to all four SRAMs of one buffer, or
* a patch, a masked write of one or two bytes. The two bytes can fall in SRAM 3 and SRAM 0 at
  consecutive rows, in SRAM 7 and SRAM 4, or in SRAM 3 and SRAM 4 across the A to B boundary.

A patch goes first, then a line commit, then the early write of a partial line that a patch waits
on. An older message's partial last line goes before the next message's first line. A message of P passes fills at most P rows, so line commits never need more
than one write cycle per pass. Each patch write delays the line commits by one cycle, which the
ring absorbs until it is full.

Drain
-----

The drain reads rows behind the writer and obeys these rules:

* A row is read no earlier than the cycle after it is written.
* The drain never passes the oldest unpatched reserved byte, whether its entry is in the stack or
  in the patch queue.
* A full row is sent as a non-last beat only when a later byte of the message exists or the
  message has ended.
* SRAM reads are issued only against free space in the drain's own output buffer, so reads in
  flight survive a drop of ``out_ready``.
* The drain moves from one message to the next with no idle cycle.
* The output buffer holds 5 beats (the output register and a 4-entry queue), and at most 3 reads
  are in flight.

A beat taken into the skid buffer at E3 reaches ``out_valid`` 11 cycles later, so the first
egress transfer of a message is at the earliest 12 cycles after its first beat enters the engine.
The stages after the ring write are the commit register (E10), the SRAM write and read request
(E11), the macro's read (E12), the read data register (E13) and the output register (E14).

A message without nesting streams through the buffer. A message with nesting waits at each
unpatched length, so a nest that spans most of a long message holds that message until its close.
The 256 rows let the next message, of up to 128 rows, be written in the meantime.

SRAM macro
----------

Each SRAM is a ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on M4 along one long edge) with the
pins ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``, ``wclk``, ``wen_in``,
``waddr_in[6:0]``, ``wdata_in[63:0]`` and ``wmask_in[63:0]``, all active high. A 1 in
``wmask_in`` writes that bit. Read data is registered in the macro and is valid after the ``rclk``
edge that sampled ``ren_in`` = 1. Both clock pins are on ``clk``. The RTL reaches the macro only
through the wrapper ``ser_sram_128x64``. The kit's behavioural model has the wrong ports, so the
project has its own in ``model/``. The Liberty view is typical-only, with a clock-to-output of
218 ps, so every timing figure through it carries a 10% derate and is an estimate.


Throughput
==========

An engine takes one beat of four ops per cycle and sends one beat of up to 32 bytes per cycle, for
messages of any length, while every field fits ``LANE_BYTES``, a beat carries at most 32 bytes
and no close happens. Message
boundaries cost no cycle. The cluster's peak is 4 engines x 32 bytes x 1.0625 GHz = 136 GB/s, or
128 bytes per cycle. One 800 Gb/s port carries 100 GB/s, so the cluster runs 36% above its port.

Each message takes as many cycles as it has passes, and it sends its bytes in as many beats as it
has rows. The bytes per cycle you get are therefore the message's average bytes per beat. The table gives
the rate for messages of 8-byte ops, which fill whole beats.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Message length (bytes)
     - Ops
     - Cycles
     - Bytes per cycle, engine
     - Bytes per cycle, cluster
   * - 0
     - 1 beat of NOPs
     - 1
     - 0
     - 0
   * - 8
     - 1
     - 1
     - 8
     - 32
   * - 16
     - 2
     - 1
     - 16
     - 64
   * - 32
     - 4
     - 1
     - 32
     - 128
   * - 40
     - 5
     - 2
     - 20
     - 80
   * - 64, 96, 128
     - 8, 12, 16
     - 2, 3, 4
     - 32
     - 128
   * - 4096
     - 512
     - 128
     - 32
     - 128

The following cost cycles beyond that:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Cost
   * - A field wider than ``LANE_BYTES``, or a beat of more than 32 bytes
     - One cycle for each extra pass
   * - A CLOSE
     - One or two write cycles taken from the line commits. The drain also waits at the length
       until it is patched.
   * - A full patch queue
     - Ingress stall until an entry retires
   * - No free row
     - Ingress stall until the drain frees one
   * - An egress port held low
     - Its queue and the engines holding its messages stop

Dispatch holds at most 32 messages in an engine. One-beat messages therefore keep one message per
cycle only if a message takes at most 32 cycles from its assignment at E2 to the transfer of its
last egress beat. The sustained rate is measured with 4096-byte messages of 8-byte ops on all four
queues and ``egr_ready`` held high, from the first egress beat to the last beat of the final full
message on each port.


Dispatch and ordering
=====================

Dispatch (``ser_dispatch``) assigns a message to an engine at the message's first beat. The
choice is made one cycle before the beat moves from E1 to E2, from registered state, so there is no
idle cycle between messages while a queue stays on one engine, and one idle cycle when a queue
moves to another engine (home to lent, or back). A choice stands until its beat moves, so a first
beat that was given a lent engine goes there even if the home engine frees a place in the meantime.
It follows these rules:

#. ``CTRL.QUEUE_EN[q]`` enables queue q. A disabled queue accepts nothing. If you disable a queue
   in mid-message, it finishes that message, and the disable takes effect at its next message
   boundary.
#. Queue q uses its home engine q while that engine holds fewer than 32 messages. A message is
   counted from its assignment until its last beat leaves the egress register.
#. An engine is lendable while its own queue is disabled in effect, is not waiting for a
   re-enable, and has no beat left in its E1 register. When the home engine holds 32
   messages, queue q may use a lendable engine that holds no message, or one that holds only
   queue q's messages and fewer than 32. Among lendable engines the lowest index wins.
#. An engine holds messages of one queue at a time.
#. Queues that want the same lendable engine in one cycle are granted round-robin, and the
   priority rotates past the queue granted.
#. When you re-enable queue q, the enable takes effect only once engine q holds no message of
   another queue. Until then queue q stays disabled and its enable shows as pending.

Engines are lent only from disabled queues, so a stalled egress port q stops only queue q and the
engines that hold its messages, and every other queue keeps its home engine.

Each assignment writes, in the same cycle, the queue's record of engines (depth 128, which is
4 engines x 32 messages) and the engine's record of queues (depth 32, one for each message it can
hold). The order unit (``ser_order``) steers engine e to egress port q only while e heads q's
record and q heads e's record. Both heads pop at the message's last beat. Each egress port sends
its messages in the order in which its queue's first beats were accepted.

On the way out, each engine's ``out_*`` goes into a receive register in ``ser_order`` with a
two-entry skid buffer, then through the 4 x 4 egress steering into the egress register of the
port, which holds on ``egr_ready``.


Registers
=========

The AHB-Lite registers, their fields and the outcome of every collision between requests are given
in *Balcony-SER interface*, section Registers.


Clocks and resets
=================

``clk`` runs the engines and the spine. ``hclk`` reaches only the register block (``ser_regs``).
The queue enables cross to ``clk`` through ``ser_sync`` (two flops), and the core takes them only
when two successive samples agree. Since ``CTRL`` writes are an ``hclk`` period apart, over two
``clk`` periods, a bit that settles a cycle late is never taken with the others' old values. The
status word and the counters cross to ``hclk`` by toggle request and acknowledge handshakes that
hold each snapshot stable while it crosses.

``rst_n`` and ``hresetn`` are asserted asynchronously and released through ``ser_reset_sync`` (two
flops) in their own domain. With ``test_mode`` at 1 the synchronizer is bypassed and the reset
comes from the pin, so that scan controls it. ASAP7 has no scan flop with an asynchronous reset,
so every other register has a synchronous reset or none. Each engine gets its own registered copy
of the core reset on its ``rst_n`` pin.

No port accepts a transfer while the logic behind it is in reset. The synchronizer output falls at
once, but a synchronously reset ready flop would still read 1 at the next edge, so every ready and
valid output of a stream port is gated with the synchronized reset itself. The assertion reaches
every register and closes every port within two ``clk`` periods of ``rst_n`` falling, and a beat
that a port takes before then is discarded with the rest of the core's state. A transfer offered in
the first cycle after a reset ends is handled normally.

You can reset either domain alone, and the other domain keeps running:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``) alone
     - Fabric reset (``hresetn``) alone
   * - Core
     - Every message in flight is discarded, including an egress message already partly sent.
       ``ing_ready`` and ``egr_valid`` go low at once.
     - Keeps running
   * - Queue enables
     - ``CTRL`` keeps its value
     - ``CTRL`` returns to 0xF, and the core sees every queue enabled, subject to the pending
       re-enable rule
   * - Counters
     - Cleared
     - Keep counting. Reads return 0 until the next snapshot arrives, and so does ``STATUS``.
   * - AHB-Lite
     - Keeps working, with ``STATUS`` bit 12 set
     - An access is held and performed once the reset ends

Clock gates
-----------

Clock gates sit behind ``ser_clock_gate``, which wraps ``ICGx1_ASAP7_75t_R`` (pins ``CLK``,
``ENA``, ``SE``, ``GCLK``) with ``SE`` on ``scan_en``. The enable is forced to 1 while the
domain's reset is asserted, because a synchronously reset register behind a closed gate would
never see its reset.


Scan
====

Scan is added after synthesis and is not in the RTL. Flops are swapped to ``SDFH`` cells after the
floorplan and stitched by location after the first global placement. Each engine has 4 chains, and
the spine has 4 on ``clk`` and 1 on ``hclk``, so the cluster has 21. No chain mixes clocks or ends
on the first stage of a synchronizer. In ``shift`` both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1. The chain order at the ports is given in *Balcony-SER interface*.


Floorplan
=========

The floorplan is sized from the frozen netlist. The outline of each level is held by a goal of
its sign-off limits, with room for rounding to the site grid only. Rows are 0.27 um tall and sites
0.054 um wide.

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Standard cells
     - 25,510 cells at synthesis, 4,484 um2 after the scan swap, plus 3% for the growth that
       placement adds: 4,618 um2
   * - SRAMs
     - 8 x 8.36 x 33.6 um = 2,247 um2
   * - Tap cells
     - 2,800 x 0.108 x 0.27 um = 82 um2
   * - Core area at 54% utilization (cells, taps and macros over core area)
     - (4,618 + 2,247 + 82) / 0.54 = 12,865 um2
   * - Core
     - 350 rows (94.5 um) tall, so 12,865 / 94.5 = 136.14 um wide, rounded up to 2,522 sites
       (136.188 um)
   * - Outline, with a margin of 0.54 um (two rows) on every side
     - 137.268 x 95.58 um = 13,120 um2

The height of 354 rows is set by the cluster. It makes the cluster 1.6 times as wide as it is
tall with a spine that the ingress pins fill (section Cluster). The width follows from the cells
of the netlist at RTL freeze and is then held, since the cluster is built around it. The final
netlist (engine sign-off, eighth run, commit dcdcc65) has 25,603 cells at synthesis and 30,786
placed cells at route besides 2,361 taps. At this width the cells fill 54.0% of the core (commit
ac1da42).

The eight SRAMs stand in one row along the engine's north edge as four facing pairs. In pair k,
SRAM k is mirrored (MY) and SRAM 4+k is not, so their pins face each other across a channel and
the two pins of one bit lie at the same height. The channel is planned at 10 um. Each SRAM is then
moved by whole sites until its pins lie midway between two M5 tracks, so that the router enters
them on M4 alone, which leaves 10.05 um between facing pins. Pairs repeat every 27.2 um from the
west end of the core, so the row takes 108.4 um of the 136.2 um core and is 33.6 um tall. The
spare 27.5 um at its east end lies beside the ingress pins. The pair's shared write nets, its
interface registers and hold buffers are placed in the channel, which opens south onto the logic.
Below the row and its 1.08 um halo, a band of 136.2 x 59.6 um holds most of the cells. Byte group
k of the staging ring and the drain is placed below pair k, so the datapath is sliced by byte
group from west to east. The lanes and the offset logic are placed near the ingress pins, and the
drain's output bus runs on M5 and M6 to the egress pins.

Every engine port is on the east edge, which faces the spine, ingress in its north part, egress
in its south part and ``clk`` at its middle. The engine has 667 pins (387 ingress, 266 egress,
3 events, 2 clock and reset, 9 scan). At two-track pitch on M4 (0.096 um) and M6 (0.128 um) an
edge holds 18.2 pins per um, so they need about 37 um of the 95.58 um edge. They are spread over
two shares of 45.9 um, one above ``clk`` for the ingress port and one below it for the egress
port with ``rst_n``, the events and the scan ports.

Cluster
-------

The cluster places two engines on each side of the spine. The east pair is placed mirrored (MY,
``FN`` in DEF), so every engine's pins face the spine. The engines, the channel and the margins
set the die's height, the width is 1.6 times the height, and what the four engines leave of the
width is the spine. The engine's height and the south margin are chosen so that the spine comes
out near the 85 um that its ingress pins need (below). The south margin carries the clock trunk.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Size
     - Sum
   * - Height
     - 0.54 (core margin) + 12.96 (south margin, clock trunk) + 95.58 (engine) + 10.8 (channel)
       + 95.58 (engine) + 8.1 (north margin) + 0.54 (core margin) = 224.1 um, or 830 rows
   * - Width
     - 0.54 (core margin) + 358.614 (6,641 sites, about 1.6 times the height) + 0.54 (core margin)
       = 359.694 um
   * - Spine
     - 358.614 - 2 x 137.268 = 84.078 um
   * - Aspect ratio
     - 359.694 / 224.1 = 1.605
   * - Area
     - 359.694 x 224.1 = 80,607 um2

An engine's pins lie on its own M4 and M6 tracks, which repeat every 0.048 and 0.064 um from its
origin, so each engine stands on a multiple of 0.192 um or the router cannot reach its pins. The
engine rows go to the nearest such heights, 13.44 and 119.808 um. The channel is therefore
10.788 um, within the 12 um limit, the south margin 12.9 um and the north margin 8.172 um inside
the core. Each engine keeps a halo of 1.08 um (four rows) free of cells. The north margin lets
the ingress wires that arrive over the northern engines turn into the spine on M4 and M6. The top
routes only on M7 over an engine and places no cell there.

The spine places ``ser_dispatch`` near the north pins, ``ser_order`` near the south pins and
``ser_regs`` at the west side of its center. Its width is set by the ingress pins rather than by
its cells (about 31,000 at synthesis, see the trial synthesis record in ``runs/``). At route
(layouts of commit 87a4ad0) the spine holds 40,218 placed cells besides 3,482 taps, 2,795 of them
hold buffers, and each engine 30,786 besides 2,361 taps, so the cluster comes to 163,362 placed
cells against the estimate of about 121,000. At 1.125 GHz (layout of commit 8a7d220) the spine holds
41,333 and each engine 30,275, 162,433 in all. The global route's repair puts no buffer on nets into or over the
engines, since no limit asks for one there (section Clock tree).

Each pin group takes an even spread of places two tracks apart on each of its layers, in bit
order. A group over the spine keeps 1 um clear of the engines' corners at each end.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Interface
     - Pins
     - Edge
     - Fit
   * - Ingress
     - 1,548
     - North, over the spine
     - M5 (0.096 um) and M7 (0.128 um) at two-track pitch give 18.2 pins per um, so the pins need
       85 um. The spine less 1 um at each end (82.1 um) holds 1,496, and the other 52 spill on M7
       past its ends, 36 of them over the inner 2.3 um of the northern engines.
   * - Egress
     - 1,064
     - South, over the spine
     - 58 um at the same pitch, spread over the same 82.1 um
   * - AHB-Lite, ``hclk``, ``hresetn``
     - 96
     - West, at the mouth of the channel between the western engines
     - 8.8 um of the 10.8 um channel on M4 and M6, through which the wires run to ``ser_regs``
   * - ``clk``, ``rst_n``
     - 2
     - West, at the southwest corner
     - On M6, 4.5 and 8.8 um from the corner, beside the chip's clock generator
   * - Scan and test
     - 44
     - South, 3.6 to 43.2 um from the southwest corner
     - M5 and M7, below the southwestern engine

Clock tree
----------

``clk`` enters at the southwest corner. Its trunk goes to the middle of the south margin, runs
east along it to the spine's axis and turns north up the axis to the root, which stands in the
spine between the engine rows at the mean height of the four engine clock pins. The trunk is
289.6 um long, with a buffer at the pin, one at least every 150 um and the root buffer, and it is
routed on M6 and M7 at three times the minimum width, since the kit bars even multiples of it on
M4 to M7. The root drives four buffers in the spine, one beside each engine clock pin just clear of
the engine's halo, on the trunk's layers and wide rule, each sized as the smallest that gives its
pin 40 ps of slew at SS. The spine's registers have their own tree behind a delay line from the
root. Because the root is at the center, the northeast engine's pin is no farther from it than
the others, and the only long path is the common trunk.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Budget
     - Figure
   * - Insertion, cluster pin to any register
     - At most 595 ps
   * - Insertion inside an engine, engine pin to register
     - At most 350 ps
   * - Cluster pin to engine pin
     - At most 595 - 350 = 245 ps
   * - Spread between the nearest and the farthest engine pin
     - At most 50 ps, so the engine pins are reached 195 to 245 ps after the cluster pin
   * - Skew, cluster-wide
     - At most 100 ps

These budgets count insertion without derates. The spine's registers are aimed at the middle of
the engine's internal latency after the engine pins, so that they are clocked with the engines'
registers. A delay line brings them there where their own tree reaches them earlier, and they may
stay up to 20 ps later.

The engine's constraint set gives the window at its clock pin as a source latency that covers all
four placed contexts. Revision 1 of the engine budget takes 195 to 245 ps at every corner.
Revision 2 takes one window for each corner from flat timing of both levels (run H, on the
layouts of commit 8118827), with about 8 ps of room at either edge: 205 to 255 ps at SS and 125 to
160 ps at FF. The typical corner, which flat timing does not measure, and a session of several
corners take the SS window. Port delays count from the registers' mean clock arrival, so only a
window's width moves their slack, and the SS window is the wider one. Flat timing times the pins
with 5% OCV, so the window at SS reaches above the 245 ps that the pins are given without
derates.

The design repair on the cluster's global routes buffers no net into or over the engines against
crosstalk, since no slew, capacitance or fanout limit asks for it. The buffer beside each engine
clock pin keeps the pin's slew at about 35 ps at SS without it. The spine's own tree reaches its
registers 29 ps (1.0625 GHz) and 30 ps (1.125 GHz) after the middle of the engines' internal
latency, past that allowance, and the engine rows are not delayed to meet it, because that
would take the pins out of the latency window. On the final layouts of commit 87a4ad0
(1.0625 GHz) and 8a7d220 (1.125 GHz) every budget above is met and every engine pin lies inside revision 2's window at both corners, in both
grades (flat timing and clock targets in ``make signoff``). *Balcony-SER integration*, section
Clock, gives the figures.

Power grid
----------

The engine's grid has followpins on M1 and M2, vertical straps on M5 and horizontal straps on M6,
and its supply pins are the M6 straps. The M5 straps reach the SRAMs' M4 supply rails. The cluster
adds horizontal M8 and vertical M9 straps over the whole die and steps down to the engines' M6
straps through M7 landings every 10 um for each net, which puts both nets within 7 um of each end
of an engine. The landings are centred on the engine, so they fall at the same places in every
engine's own coordinates, mirrored or not. The spine, the channels and the margins repeat the
engine's rails and its M5 and M6 strap pitch of 5.4 um, with M6 straps of 0.288 um where the
engine's are 0.544 um, and add M7 straps every 10 um for each net. At 1.125 GHz the spine draws
more, and its M7 straps repeat every 5 um for each net, with one more VSS strap on M5 midway
between each pair, so VSS has an M5 strap about every 2.7 um there; the cells at the spine's north
edge, 30 um beyond the last row of VSS bumps, set that grid (record *Cluster IR drop at the engine
landings*).

Power enters from micro-bumps, VDD and VSS each on a 50 um square grid, the two offset by 25 um
in x and y. Together they form a checkerboard at 25 um, centred on the die with VDD at the
corners, which gives 35 VDD and 28 VSS bumps. The M9 straps are 2.4 um wide and repeat every
10 um for each net, VSS 5 um from VDD, so one strap of its own net runs under the centre of every
bump and 2.6 um stay free between straps. They are the cluster's supply pins. Each bump is given
to the IR check as the points of that strap under a 16 um pad. The M8 straps are 1.6 um wide and
repeat every 5.4 um for each net from the bump rows, which leaves 5.4 / 2 - 1.6 = 1.1 um between
them where the kit asks 1 um beside wires over 1 um wide. They carry the current sideways to the
die's east and west edges, up to 42 um from a bump column of the same net.

The VSS bump rows stand 37 um from the north and south edges, so the spine's current there runs
along M9 to them. With 1.6 um straps the spine's cells at its north edge dropped 2.04% on VSS
(``make cluster-ir`` on the layouts of commit bb21c4a), and the straps were widened to 2.4 um to
bring that below 2%.

The static drop of at most 3% per rail is shared between the levels, because their drops add:
1% inside the engine and 2% from the bumps to the engine pins (7 mV and 14 mV at the nominal
0.7 V). The engine's IR check is fed at the M7 landing points, so the drop along its M6 straps
between landings counts in the engine's share. Each engine's power is its cells at workload
activity plus its eight SRAMs. This specification assumes 1.5 mW for each SRAM. The sign-off counts
each at its kit view's own power on the workload, 5.85 mW, so the engine's eighth sign-off run
(commit dcdcc65) gives 66.81 mW, of which the SRAMs draw 46.82 mW, and a drop of 0.72% (5.07 mV).
Both SRAM figures are estimates, and the IR figures that rest on them are estimates too.

The sign-off's IR check at the cluster draws each engine's whole current into one node at its
centre, so it counts the path along the engine's M6 straps to the landings again. ``make
cluster-ir`` measures the cluster's share as defined here instead, with each engine's current
spread over its M7 landings, and reports it once more with the SRAMs at 1.5 mW. The figures are
given in *Balcony-SER integration*, section Power.


Timing
======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Figure
   * - Core clock ``clk``
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. Hold also at FF.
   * - Fabric clock ``hclk``
     - 2.0 ns, asynchronous to ``clk``
   * - Scan shift, every clock
     - 10 ns
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Derate
     - 5% OCV on cells and nets, 10% on the SRAM
   * - Ingress (``ing_*``)
     - Inputs 376 ps, ``ing_ready`` 470 ps
   * - Egress (``egr_*``)
     - Outputs 470 ps, ``egr_ready`` 376 ps
   * - AHB-Lite (``ahb_*``)
     - 900 ps both ways
   * - Every port in ``shift``
     - 4.0 ns both ways
   * - Port driver and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - Engine boundary slack in flat timing
     - No more than 25 ps below its stand-alone figure, in every placed context
   * - SLVT cells
     - At most 25% at each level
   * - Routing layers
     - Engine M1 to M6, cluster M1 to M7, M8 and M9 for power only

A stage has about 780 ps for logic and wire at SS, which is 941 ps less 30 ps of uncertainty, about 47 ps
of OCV and about 85 ps for the flop's clock-to-output and setup. The SRAM read stage has less. Its
clock-to-output is 218 x 1.1 = 240 ps, which leaves about 600 ps to the first register after the
macro (an estimate). Cells are LVT and RVT, with SLVT only where repair needs it.


Protocol model results
======================

Two Murphi models check the rules of the section Dispatch and ordering before you rely on the
RTL. ``make model`` builds a verifier with the model checker rumur for every configuration, four
compilers at a time, and then runs the verifiers one after another on 4 threads. It stops any run
that takes more than 5 minutes, and the whole of ``make model`` must end within 5 minutes too. The
models and the way to read a failure are described in *Dispatch and order protocol models*.

The message model (``dispatch.m``) treats every event as one step: a CTRL write, an enable or
disable taking effect, a first beat arriving, one dispatch cycle that serves every waiting queue at
once, a continuation beat, an egress beat, and an egress port stalling for good. The pipeline model
(``dispatch_pipeline.m``) steps the clock with the E1 skid buffer and its registered
``ing_ready``, the E2 steering register, the engine as one register with a random delay, the
receive skid buffer and the egress register. In this model the records are written one cycle after
the first beat enters E2, both record heads pop when a last beat enters the egress register, and
the message leaves its engine's count one cycle after its last beat leaves the egress register.

Every message carries a sequence number within its queue, and an egress port must send them in
order. In the runs that allow it (``MAX_STALLED`` 1), one egress port, any of them, can stall for
good at any time, and once it has stalled it never takes a beat again.

Properties
----------

A liveness property is checked in the form that rumur supports: from every reachable state, a state
in which the property holds can be reached. This does not assume fair arbitration. The invariants
that the oldest message of a queue heads both records show that a live port never waits behind
another queue's message, so a queue whose port is not stalled can always move on by itself.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Property
     - Kind
     - Model
   * - An engine holds messages of one queue only
     - invariant
     - both
   * - The home engine of a queue whose enable is in effect holds no other queue's message, so a
       stalled port takes no engine of an enabled queue
     - invariant
     - both
   * - The records agree with the messages, and the counts cover the records
     - invariant
     - both
   * - The engine at the head of a queue's record has that queue at the head of its own record
     - invariant
     - both
   * - A queue whose engine is lent has no beat in E1 and no message in progress
     - invariant
     - pipeline
   * - No loan goes to an engine whose queue's re-enable is pending (bounded check, zero loans)
     - invariant
     - message
   * - An egress port sends only its queue's messages, in sequence order, with correct first and
       last beats, and an engine receives whole messages
     - error on the beat
     - both
   * - No record or count overflows
     - error on the write
     - both
   * - No state is without a next step
     - deadlock check
     - message
   * - Every message of a queue whose port is not stalled leaves (the pipeline model asks for the
       next message to leave)
     - liveness
     - both
   * - A waiting first beat of a queue whose port is not stalled is dispatched
     - liveness
     - message
   * - A pending re-enable takes effect, unless the home engine holds messages of a port that is
       stalled for good
     - liveness
     - both

Sizes and runs
--------------

The models use the smallest sizes at which requests collide. Three queues are needed for two
queues to want one lendable engine, and a capacity of two for a queue to add to an engine that
already holds its messages. The record depths follow the cluster's rule: the queue's record holds
engines x capacity entries and the engine's record holds the capacity. The figures below come from
the last run of ``make model`` that *Verification runs* records under Protocol model run time
(commit b6d16ed, 4 threads).

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 12 10

   * - Run
     - Queues
     - Capacity
     - Beats
     - Ports that can stall
     - Result
     - States
     - Time (s)
   * - ``messages_3q_cap2``
     - 3
     - 2
     - 1
     - 1
     - pass
     - 923,904
     - 36
   * - ``messages_3q_2beat``
     - 3
     - 1
     - 1 or 2
     - 0
     - pass
     - 917,232
     - 28
   * - ``messages_2q_cap2_2beat``
     - 2
     - 2
     - 1 or 2
     - 1
     - pass
     - 87,012
     - 2
   * - ``pipeline_2q``
     - 2
     - 1
     - 1 or 2
     - 0
     - pass
     - 201,648
     - 62

The pipeline model with a capacity of two did not finish within 10 minutes (more than 2.8 million
states before the liveness step), so it runs with a capacity of one.

``make model`` also runs configurations that must fail, and it passes only when the named property
is the one that fails. They show that each kind of check can fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Fails on
   * - ``messages_lend_while_pending``, lending while a re-enable is pending
     - no loan while the re-enable is pending
   * - ``pipeline_lend_while_pending``, the same in the pipeline model
     - an enabled queue's engine is lent
   * - ``messages_reenable_behind_stall``, the re-enable without its exception
     - the re-enable takes effect (liveness)
   * - ``mutant_lend_enabled``, engines of enabled queues lent
     - an enabled queue's engine is lent
   * - ``mutant_ignore_owner``, a loan to an engine holding another queue's messages
     - an engine takes a second queue's message
   * - ``mutant_record_pop``, the queue record pops its last entry instead of its head
     - the queue record agrees with the messages
   * - ``mutant_stalled_port_liveness``, progress asked of a stalled port too
     - every message leaves (liveness)

Runs without a stalled port
---------------------------

With a port that may stall for good in every run, ``make model`` took more than 6 minutes, of
which ``messages_3q_2beat`` and ``pipeline_2q`` took 145 s and 172 s with 3,668,928 and 604,944
states (*Verification runs*, Protocol model run time). These two runs therefore leave the stall
out. Compared with the full runs they do not check the following:

* the three liveness properties of the message model, with three queues and messages of two beats,
  while one port is stalled for good, and the deadlock check in those states
* both liveness properties of the pipeline model while one port is stalled for good, so the cycle
  model never shows by itself that a stalled port holds up no other queue

The sizes, the record depths, the engine depth and every other input are the same as in the full
runs.

The two runs still cover the rules that the models prove, for these reasons. A stalled port differs from a port
that is not ready only in that it never takes a beat again. Over any finite trace the same steps
are possible without the stall: in the message model the port's egress rule is simply not taken,
and in the pipeline model its ``egr_ready`` stays low. No invariant and no error on a beat reads
the stall, so both runs reach the same states apart from the stall itself, and every ownership,
record and order check is made on all of them. Only the liveness properties read the stall, as
their exceptions. Without it these runs ask more of every port: each message must be able to
leave and each re-enable to take effect. The exceptions are checked with the stall in
``messages_3q_cap2``, with three queues where two of them want one engine, and in
``messages_2q_cap2_2beat``, with messages of two beats. ``messages_reenable_behind_stall`` and
``mutant_stalled_port_liveness`` show that those checks fail when an exception is wrong. A stalled
port can hold up another queue only through an engine or a record that both queues use, and the
pipeline model's invariants that an engine holds one queue's messages, that an enabled queue's
engine is not lent and that a queue heads its engine's record exclude that in every state.

Findings
--------

The lending rule as first written made an engine lendable whenever its queue was disabled in
effect, which includes a queue whose re-enable is pending. Two faults follow from it.

* In the pipeline model, queue 1 borrows engine 0 in the same cycle in which queue 0's re-enable
  sees engine 0 empty and takes effect. After the edge, queue 0 is enabled while engine 0 holds
  queue 1's message, so queue 0's next messages share engine 0 with queue 1, and a stall of port 1
  then stops queue 0. The trace takes five steps from reset.
* In the message model, a queue whose home engine stays full keeps lending the engine of a queue
  whose re-enable is pending. Each time the lent engine sends a message, it gets another, so the
  re-enable can wait without bound while every port is moving.

The fix is rule 3 of the section Dispatch and ordering as it stands: an engine is not lendable
while its queue waits for a re-enable (its ``QUEUE_EN`` bit is 1 in the core). With it, every
property holds. Each trace is written as a test for the cluster bench in
``tests/cases/protocol/``.

An egress port that is stalled for good keeps every engine that its queue has borrowed. A queue
whose home engine is one of them stays with its enable pending until that port moves again or the
core is reset. The other queues keep their home engines and are not affected. This follows from
the rule that an engine holds one queue's messages, so the re-enable property holds only with that
exception, and ``messages_reenable_behind_stall`` shows that the exception is needed.

No record overflowed in any run, so a queue's record of engines x capacity entries is enough.
The counts hold a message until after its last egress beat, while the record heads pop earlier.

The engine's record of queues never decided a route. With its check removed from the egress
steering, ``messages_3q_cap2`` still passes. It is kept because it protects the data if the
one-queue rule is ever broken.

Decisions in the models
-----------------------

The models had to fix these points, which the rules leave open. The RTL must agree with them or
the models must be changed.

* The disable takes effect at the message boundary at the ingress pins, so ``ing_ready`` drops
  after the last beat of the message in progress. Beats already in E1 are still dispatched, and the
  engine becomes lendable only once E1 is empty.
* The choice of engine is made from the registered counts, owners and enables of the cycle in
  which the first beat moves to E2. A queue whose chosen E2 register is busy waits, and it does not
  try another engine.
* Each engine has its own round-robin pointer, which moves past the queue granted on a loan and
  does not move when a queue uses its home engine.
* The egress register keeps the engine number of its beat, because the records have popped by the
  time the last beat leaves and the count must still be released.
* A write of 0 while a re-enable is pending, which cancels it, is left out. It leads to a state
  that a plain disable reaches as well.

What the models leave out
-------------------------

* The RTL makes its choice one cycle before the beat moves, from the state that it expects after
  the edge. This look-ahead and its guards are not modelled, so the cluster bench must cover it,
  in particular with the tests in ``tests/cases/protocol/``.
* Four queues, a capacity of 32 and records of 128 and 32 entries. The pipeline model has two
  queues and a capacity of one, so the round-robin and the loan to an engine that already holds
  the borrower's messages are checked only in the message model.
* The bytes of a message, errors, split fields and nesting. An engine is one register with a random
  delay.
* Core reset, hclk reset and the crossing of CTRL. A CTRL write is seen by the core from the cycle
  after it lands, at any cycle.
* More than one port stalled for good at a time, and a port that stalls and recovers other than
  through a random ``egr_ready``. The pipeline model and the message model with three queues and
  messages of two beats have no stalled port at all (see Runs without a stalled port).
* Starvation under unfair arbitration, beyond the bounded check on loans.
