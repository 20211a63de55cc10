Trace Registers
===============

Registers of the trace unit, core domain, at 0x2000.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``CONTROL``
     - read, write
     - bit 0 armed; writing 1 arms a new capture, 0 stops it. Read: bit 1
       triggered, bit 2 done
   * - 0x004
     - ``TRIGGER_VALUE``
     - read, write
     - value compared with record bits 23 to 0
   * - 0x008
     - ``TRIGGER_MASK``
     - read, write
     - bits that take part in the compare
   * - 0x00C
     - ``PRE_COUNT``
     - read, write
     - records before the trigger that the capture start includes
   * - 0x010
     - ``POST_COUNT``
     - read, write
     - records kept after the trigger
   * - 0x014
     - ``ISSUED``
     - read
     - records sent to the ring in this capture
   * - 0x018
     - ``TRIGGER_INDEX``
     - read
     - record index of the trigger
   * - 0x01C
     - ``START_INDEX``
     - read
     - record index of the capture start
   * - 0x020
     - ``WRITTEN``
     - read
     - records of this capture whose SDRAM write is acknowledged or that a
       mem reset lost, never more than ``ISSUED``
   * - 0x024
     - ``DROPPED``
     - read
     - events lost because their source's holding register was full, one
       count per lost event
   * - 0x028
     - ``OVERFLOW``
     - read
     - record slots lost to back-pressure from the ring writer
   * - 0x02C
     - ``TIME_LOW``
     - read
     - timestamp bits 31 to 0
   * - 0x030
     - ``TIME_HIGH``
     - read
     - timestamp bits 39 to 32

Any other offset, and a write to a read-only register, answers with an error. A register write and a capture update
of the same counter in one cycle cannot meet, because the counters are read
only.
