Engine (``dfl_engine``)
-----------------------

The engine works in the core clock domain only. Its ports are listed below
in groups. The two spool ports follow the spool port rules of the interface
document, the register-bus target follows "Register bus" and the event port
follows "Trace events". Ring pointers count 64-byte units and have 20 bits.

.. list-table:: Clock, reset and ring pointers
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and core reset, low active
   * - ``in_commit``
     - in
     - 20
     - end of the last committed block record, already in ``core``
   * - ``in_free_start``, ``out_done_start``
     - in
     - 20
     - held copies of ``in_free`` and ``out_done``, loaded while the data
       path is in reset
   * - ``in_free``
     - out
     - 20
     - end of the oldest record whose output slot is complete;
       ``in_free_start`` while ``pointers_valid`` is low
   * - ``out_free``
     - in
     - 20
     - end of the last slot that the transmit side has freed
   * - ``out_done``
     - out
     - 20
     - end of the last complete slot in block order; ``out_done_start``
       while ``pointers_valid`` is low
   * - ``pointers_valid``
     - out
     - 1
     - ``in_free`` and ``out_done`` are valid; low while ``rst_n`` is low,
       without waiting for a clock edge, and while the data path is in reset
   * - ``ring_lost``
     - in
     - 1
     - the SDRAM contents count as lost and both spool ports are held down;
       clears ``record_abort`` in the next cycle and keeps it low while high
   * - ``record_abort``
     - out
     - 1
     - a bad input record was met; high until ``in_commit`` has equalled
       ``record_unit`` for four cycles and no spool access is in flight or
       issued, and the data path is in reset in the first cycle in which it
       is low, or until ``ring_lost`` rises
   * - ``record_unit``
     - out
     - 20
     - start of the bad record, stable one cycle before ``record_abort``
       rises and while it is high
   * - ``record_block``
     - out
     - 32
     - the block of the last dispatch since the data path last restarted,
       or 0xFFFF_FFFF without one; stable like ``record_unit``

.. list-table:: Spool ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_port_up``, ``out_port_up``
     - in
     - 1
     - ``port_up`` of the input ring read port and of the slot write port.
       The two ports must go down together, the second within three
       cycles of the first, as a ``mem`` or ``core`` reset takes them. One
       port down alone while the other has transfers in flight is not
       supported.
   * - ``in_req_*``, ``in_rd_*``
     - 
     - 
     - input ring read port; ``in_req_write`` is always 0 and the port has
       no write data channel
   * - ``out_req_*``, ``out_wd_*``, ``out_wr_ack``
     - 
     - 
     - slot write port; ``out_req_write`` is always 1 and the port has no
       read data channel

.. list-table:: Register bus and events
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rb_req_*``, ``rb_rsp_*``
     - 
     - 
     - register-bus target, addresses 0x1000 to 0x1FFF; bits 15 to 12 are
       not decoded
   * - ``ev_valid``, ``ev_source``, ``ev_code``, ``ev_data``
     - out
     - 1, 4, 4, 16
     - event port; ``ev_source`` is the parameter ``EVENT_SOURCE`` (1)
   * - ``lane_ev_valid``, ``lane_ev_code``, ``lane_ev_data``
     - out
     - 4, 16, 64
     - event port of each lane and its encoder, lane 0 in the lowest slice;
       the top level gives each lane its own source

Registers
~~~~~~~~~

Offsets are from 0x1000. A read answers one cycle after the request is
accepted, with the value before any update in the accepting cycle. A write to
a read-only register changes nothing and answers with an error, like any
access to an offset not in the table. A read of ``SNAPSHOT`` returns 0 without an error. The
target is not ready during the core reset and for 16 cycles after it, while
the counters are cleared, and in the cycle after it accepts a write to
``SNAPSHOT``.

The counters are 32 bits wide and wrap. They share one adder, which visits
each counter at least once every 18 cycles, so a read can miss the counts of
the last 18 cycles. They are cleared only by a core reset, so they keep
counting across a restart of the data path and count again the blocks that
it repeats.

The conflict counters of the lanes are exact. Each lane counts three kinds of
bank arbiter decision, defined in "Match Lane Micro-architecture", section
"Conflict counters", and a read returns the copy made by the last write to
``SNAPSHOT``, not the running count. The copies of all twelve counters are
made in the same core cycle, so they describe one instant. The counters and
their copies are 0 after a core reset, and they keep counting across a
restart of the data path.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``STATUS``
     - read
     - bit 0 pointers valid, bit 1 both spool ports up, bit 2 record
       error or ``record_abort``, bit 3 slot overrun, bits 7 to 4 lane busy, bits 11 to 8 lane
       waiting for input, bit 12 a block waits for a lane or for slot space
   * - 0x004
     - ``CONTROL``
     - read, write
     - bit 0 hold: no block is dispatched while it is set (reset 0)
   * - 0x008
     - ``BLOCKS_DISPATCHED``
     - read
     - blocks handed to lanes
   * - 0x00C
     - ``BLOCKS_DONE``
     - read
     - slots released in block order
   * - 0x010
     - ``IN_READ``
     - read
     - start of the next record to be read
   * - 0x014
     - ``IN_FREE``
     - read
     - ``in_free``
   * - 0x018
     - ``OUT_RESERVE``
     - read
     - end of the last reserved slot
   * - 0x01C
     - ``OUT_DONE``
     - read
     - ``out_done``
   * - 0x020
     - ``EVENTS_LOST``
     - read
     - events replaced before they were sent
   * - 0x024
     - ``SNAPSHOT``
     - write
     - any write copies the twelve conflict counters into their read
       registers; with bit 0 (``CLEAR``) set it also restarts the counters,
       each loaded with its pending sample bit; other bits are ignored
   * - 0x100 + 0x10 n
     - ``LANE_BYTES``
     - read
     - block bytes dispatched to lane n
   * - 0x104 + 0x10 n
     - ``LANE_BUSY_CYCLES``
     - read
     - core cycles with lane n busy
   * - 0x200 + 0x10 n
     - ``WRITE_STEAL``
     - read
     - lane n at the last ``SNAPSHOT``: cycles in which a history write took
       the bank ports that a candidate window asked for (reset 0)
   * - 0x204 + 0x10 n
     - ``CANDIDATE_CONFLICT``
     - read
     - lane n at the last ``SNAPSHOT``: cycles in which a ready first window lost
       the bank ports to an extension window (reset 0)
   * - 0x208 + 0x10 n
     - ``ARBITER_STALL``
     - read
     - lane n at the last ``SNAPSHOT``: cycles in which a candidate window
       was ready and none issued (reset 0)

The record error bit is set when a descriptor has the wrong magic value or a
length outside 1 to 65,536. The scheduler then stops reading records until
the receive side has rewound ``in_commit`` to the bad record and the data path
has restarted. The slot overrun bit is set when a block needs more data
bursts than its slot holds, which the slot size rules out.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - ``ev_data``
   * - 1
     - block dispatched to a lane
     - lane in bits 15 to 14, block number bits 13 to 0
   * - 2
     - slot released in block order
     - lane in bits 15 to 14, block number bits 13 to 0
   * - 3
     - a busy lane has waited 255 cycles in a row for input
     - lane in bits 15 to 14

Each kind has one holding register. A new event of a kind whose previous
event has not been sent replaces it and counts in ``EVENTS_LOST``. Held
events leave in turn, at most one per ``EVENT_GAP`` cycles (16).

Each lane has its own event port with five kinds, listed in
:doc:`trace`. They follow the same rule, at most one per ``LANE_GAP``
cycles (40), and their lost events count in ``EVENTS_LOST`` too.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - input ring read port
     - the next descriptor and data bursts of the four lanes
     - The descriptor goes first. Data bursts go round robin, starting
       after the lane served last, over lanes that have words left to
       fetch and room for eight words in their staging region.
   * - staging buffer read
     - the four lanes
     - Round robin, starting after the lane served last, over lanes whose
       holding word is empty.
   * - free lanes
     - a ready block and several free lanes
     - The lowest-numbered free lane takes it.
   * - slot write port
     - data and descriptor bursts of the four encoders
     - One burst at a time, round robin starting after the lane served
       last, over lanes that hold eight words, hold the end of their block,
       or have their descriptor due.
   * - block table
     - a dispatch and a release in one cycle
     - Both take effect.
   * - ``out_done`` and ``in_free``
     - slots completed out of order
     - Both advance only over the oldest block, so their order is block
       order whatever the completion order.
   * - ``CONTROL``
     - a bus write and the hold check in one cycle
     - The check sees the old value.
   * - conflict counters
     - ``SNAPSHOT`` and a counter that counts in the cycle of the copy
     - The copy takes the value before the count. Without ``CLEAR`` the
       count stays in the counter for the next copy. With ``CLEAR`` the
       counter is loaded with the pending count instead of zero, so the
       count falls in the new period and is neither lost nor counted twice.
   * - conflict counters
     - ``SNAPSHOT`` during the core reset or the 16 cycles after it
     - The target is not ready, so the write waits. The counters count from
       the release of the core reset, and the copy made when the write is
       accepted includes the cycles of the wait.
   * - conflict counters
     - a read of a counter and the copy of a ``SNAPSHOT``
     - The copy is made in the cycle after the write is accepted, and the
       target is not ready in that cycle. A read is therefore never accepted
       in the cycle of the copy, and every read after the write returns the
       new copy.
