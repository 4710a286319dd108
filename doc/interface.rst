=====================
Balcony-SER interface
=====================

The cluster (``ser_cluster``) has four ingress queues and four egress ports on ``clk``, an
AHB-Lite slave on ``hclk`` and 21 scan chains. Each engine (``ser_engine``) has one ingress port
and one egress port of the same kind, all on the edge that faces the spine. The op format, the
encodings and the message rules are given in *Balcony-SER specification*, sections Ops and
Messages.


Cluster ports
=============

Port q of a vector belongs to queue or egress port q.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released in step with ``clk``.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low. Asserted asynchronously, released in step with ``hclk``.
   * - ``ing_valid``
     - in
     - 4
     - ``clk``
     - Queue q offers a beat
   * - ``ing_ready``
     - out
     - 4
     - ``clk``
     - Queue q accepts a beat
   * - ``ing_last``
     - in
     - 4
     - ``clk``
     - The beat is the message's last
   * - ``ing_data``
     - in
     - 1536
     - ``clk``
     - Queue q's beat of four ops in ``ing_data[384*q +: 384]``
   * - ``egr_valid``
     - out
     - 4
     - ``clk``
     - Port q offers a beat
   * - ``egr_ready``
     - in
     - 4
     - ``clk``
     - Port q's receiver accepts a beat. You must drive it from a flop in the receiver.
   * - ``egr_last``
     - out
     - 4
     - ``clk``
     - The beat is the message's last
   * - ``egr_error``
     - out
     - 4
     - ``clk``
     - The message was cut or had a nesting error. Valid with ``egr_last``, 0 otherwise.
   * - ``egr_bytes``
     - out
     - 24
     - ``clk``
     - Port q's count of valid bytes in ``egr_bytes[6*q +: 6]``
   * - ``egr_data``
     - out
     - 1024
     - ``clk``
     - Port q's beat in ``egr_data[256*q +: 256]``, byte 0 in bits 7:0
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - ``hclk``
     - HADDR, byte address
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - HBURST, not used
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - HPROT, not used
   * - ``ahb_mastlock``
     - in
     - 1
     - ``hclk``
     - HMASTLOCK, not used
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY, the bus's ready
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 0 OKAY and 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers. 1 in ``shift``.
   * - ``scan_in``
     - in
     - 21
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - shift
     - Scan chain outputs

The chains lie in ``scan_in`` and ``scan_out`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Chain
   * - 0 to 3
     - Spine, on ``clk``
   * - 4
     - Spine, on ``hclk``
   * - 5 + 4e + k
     - Engine e, chain k (the engine's ``scan_in[k]`` and ``scan_out[k]``)

The RTL passes ``scan_in[5+4e +: 4]`` to engine e and the engine's ``scan_out`` to
``scan_out[5+4e +: 4]``, and it ties ``scan_out[4:0]`` to 0. The chains themselves exist only
after scan insertion.


Engine ports
============

Every engine port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, a registered copy of the cluster's synchronized core reset
   * - ``in_valid``
     - in
     - 1
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - The engine accepts a beat
   * - ``in_last``
     - in
     - 1
     - The beat is the message's last
   * - ``in_data``
     - in
     - 384
     - Four ops, op i in ``in_data[96*i +: 96]``
   * - ``out_valid``
     - out
     - 1
     - A beat is offered
   * - ``out_ready``
     - in
     - 1
     - The cluster accepts a beat
   * - ``out_last``
     - out
     - 1
     - The beat is the message's last
   * - ``out_error``
     - out
     - 1
     - As ``egr_error``
   * - ``out_bytes``
     - out
     - 6
     - As ``egr_bytes``
   * - ``out_data``
     - out
     - 256
     - As ``egr_data``
   * - ``evt_message``
     - out
     - 1
     - One-cycle pulse in the cycle after a message's last beat leaves (``out_valid``,
       ``out_ready`` and ``out_last`` all 1 at an edge). It comes from a flop, because
       ``out_ready`` arrives late in the cycle.
   * - ``evt_error``
     - out
     - 1
     - With ``evt_message``, when that message has its error set
   * - ``evt_split``
     - out
     - 1
     - One-cycle pulse for each extra pass of a beat (*Balcony-SER specification*, Split fields)
   * - ``scan_en``
     - in
     - 1
     - Scan enable, the test enable of the engine's clock gates
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs. The RTL leaves them unread.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs. The RTL ties them to 0.


Streams
=======

The ingress and egress ports of the cluster and of the engine follow the same rules.

* A beat transfers at a rising edge of ``clk`` at which valid and ready are both 1.
* The sender keeps valid and the data stable until the transfer. Once the cluster raises
  ``egr_valid`` it never lowers it before the transfer, except by core reset.
* Every ready is a flop output in the receiver. The receiver has a two-entry skid buffer, so it can
  take the beats that arrive in the cycle after it lowers ready. The sender's output register holds
  on that registered ready.
* ``ing_ready`` and ``egr_valid`` are low while the core is in reset, and ``in_ready`` and
  ``out_valid`` are low while the engine's ``rst_n`` is asserted.
* ``ing_ready[q]`` is low while queue q is disabled (in effect).

On ingress, ``last`` marks a message's final beat, and the next beat starts a new message. All four
ops of the last beat belong to the message.

On egress, a beat that is not the last carries 32 bytes. The last beat carries 0 to 32 bytes, and
0 only for a message with no output bytes. Bytes at and beyond the count are zero. The error bit
is 0 on every beat but the last. Each egress port sends its messages in the order in which its
queue's first beats were accepted.


Registers
=========

The register block is an AHB-Lite slave on ``hclk`` with a 12-bit byte address and 32-bit
registers, and it takes only word accesses. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5345_5201
     - [31:0] identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_000F
     - [3:0] ``QUEUE_EN``, 1 enables queue q
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - [3:0] queue enables in effect in the core, [7:4] enable pending (written 1, not yet in
       effect), [11:8] engine lent (holds another queue's messages), [12] core in reset
   * - 0x010 + 4e
     - ``MSG_COUNT[e]``
     - RO
     - 0
     - [31:0] messages completed by engine e (``evt_message``)
   * - 0x020 + 4e
     - ``ERR_COUNT[e]``
     - RO
     - 0
     - [31:0] messages with error from engine e (``evt_error``)
   * - 0x030 + 4e
     - ``SPLIT_COUNT[e]``
     - RO
     - 0
     - [31:0] split cycles of engine e (``evt_split``)
   * - 0x040 + 4q
     - ``EGR_COUNT[q]``
     - RO
     - 0
     - [31:0] messages (last beats) sent on egress port q

``STATUS`` reaches ``hclk`` as one word. The core's status is captured on ``clk`` at each request of
a toggle request and acknowledge handshake, which runs in core reset too, and copied to ``hclk``
when the acknowledge arrives. Every read therefore returns a state that the core had at some
``clk`` edge within the 12 ``hclk`` periods before its data phase, and never a mix of two states.
After ``hresetn`` ends, ``STATUS`` reads 0 until the first snapshot arrives, within 8 ``hclk``
periods. Once both resets have ended and the core has taken ``CTRL``'s reset value, it reads
0x0000_000F after the lag above.

The core takes the enables of a ``CTRL`` write as one word, within 6 ``clk`` periods of the end of
the write's data phase. Of writes in successive ``hclk`` cycles, the core may skip any but the last.

Accesses
--------

* A transfer is an access when ``ahb_sel`` is 1, ``ahb_trans`` is NONSEQ or SEQ and ``ahb_ready``
  is 1. IDLE and BUSY get OKAY and have no effect.
* ``ahb_addr[1:0]`` is ignored.
* An access to an address not in the map, or with ``ahb_size`` other than 2 (word), gets an ERROR
  response of two cycles (``ahb_readyout`` 0 with ``ahb_resp`` 1, then ``ahb_readyout`` 1 with
  ``ahb_resp`` 1) and has no effect.
* A write to a read-only register is ignored and gets OKAY.
* ``ahb_ready`` must be 1 during the power-on reset, as the interconnect drives HREADY in reset.
  The address phase is sampled in registers without reset, so an unknown HREADY at power-on would
  keep ``ahb_readyout`` unknown in a four-state simulation.
* Every other access gets OKAY with no wait state.
* Write data is taken in the data phase.
* The address phase is sampled every cycle by registers without reset, so an access that arrives
  during the register block's reset is kept (see the collisions below).

Counters
--------

The counters are 32 bits wide, wrap, count in the ``clk`` domain and are cleared by core reset
only. You read snapshots of them, which reach ``hclk`` through a toggle request and acknowledge
handshake. After
``hresetn`` ends, every counter reads 0 until the first snapshot arrives, within 8 ``hclk`` periods of
the release while the core is out of reset.


Collisions
==========

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two queues want the same lendable engine in one cycle
     - Round-robin, with the priority rotating past the queue granted. The other queue decides
       again in a later cycle. After a core reset queue 0 has the priority at every engine.
   * - A queue can use several lendable engines
     - The lowest index wins
   * - A patch and a line commit want the write port of one SRAM pair in the same cycle
     - The patch is written first and the line in a later cycle
   * - An older message's partial last line and the next message's first line
     - The older line is written first
   * - Messages of one queue are ready in two engines at once
     - The message whose first beat was accepted first leaves first
   * - A counter read and the counter's increment
     - The read returns the count at some ``clk`` edge within the 12 ``hclk`` periods before its
       data phase. It is never torn, and successive reads of one counter never decrease, except
       across a reset of either domain or a wrap.
   * - An AHB access during core reset
     - Performed normally. ``CTRL`` reads and writes work, ``STATUS`` bit 12 reads 1, and counters
       return the last snapshot taken before the reset, and for up to 8 ``hclk`` periods after
       ``rst_n`` is released.
   * - An AHB access during ``hresetn``
     - ``ahb_readyout`` is held 0 for that access, which is performed once the reset ends. A write
       takes ``ahb_wdata`` as presented then, since the master holds it while HREADY is 0.
   * - An AHB access, or a stream beat, in the first cycle after either reset ends
     - Handled normally. A reset ends when its synchronizer releases the logic, two edges of its
       clock after the pin (at the pin with ``test_mode`` at 1). Before then ``ing_ready`` stays
       low, and an AHB access is held with wait states.
   * - A write and a read of the same register back to back
     - The read returns the new value
   * - A ``CTRL`` write and a ``STATUS`` read right after it
     - Free. ``STATUS`` may still show the state from before the write.
   * - A queue is disabled while one of its messages is in flight
     - The message finishes first, and the disable takes effect at the next message boundary
   * - A queue is disabled in the cycle its message's first beat is offered
     - Free. Either the beat is accepted and the message finishes, or it waits.
   * - A queue is re-enabled while its home engine is lent
     - The enable stays pending (``STATUS`` [7:4]) until the home engine holds no message of
       another queue
   * - A queue is disabled again while its re-enable is pending
     - The pending enable is cancelled and the queue stays disabled
   * - Core reset while an egress message is partly sent
     - The message is discarded and ``egr_valid`` falls at once
