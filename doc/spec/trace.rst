Trace Unit
==========

The trace unit records events of the core domain as 64-bit records in the
trace ring of the SDRAM, so that a capture lines up with the ASIC simulation
of the same stimulus. The timestamp counts core cycles from the release of
the core reset and reads 0 in the first cycle after it.

Capture
-------

Each event source has a holding register. A new event on a source whose
holding register is still full is dropped and counted. A held event waits
through record slots that back-pressure from the ring writer takes, and each
such slot is counted in ``OVERFLOW``. Every fourth core
cycle the front end takes one held event, round robin over the sources, and
makes a record of it with the current timestamp. The record rate is therefore
at most one per four core cycles, which is the 100 MB/s of the SDRAM budget.
``SOURCES`` must be a power of two.

While the capture is armed, every record goes to the ring. Record ``i`` of a
capture is stored at byte address ``0x400_0000 + 8 i``, modulo the 64 MiB
ring. The first record whose bits 23 to 0 equal the trigger value in every
bit set in the trigger mask is the trigger. After it the unit keeps
``POST_COUNT`` more records and then stops. ``PRE_COUNT`` limits how many
records before the trigger the capture start register reports, and the ring
holds up to 8,388,608 records in all, which is 0.67 s at the full rate.

Arming a new capture restarts the record index at 0 and steps a two-bit
capture tag that travels with every record. Records of the previous capture
that are still in flight are written at their own indices before any record
of the new one, so the new capture overwrites them.

Ring writer
-----------

Each record crosses to ``mem125`` with its capture tag and its index, through
an asynchronous FIFO, and waits in a 1,024-record buffer (6 block RAMs), which
covers 20 us of SDRAM latency at the full record rate. The writer places
record ``i`` in beat ``i`` mod 8 of burst ``i / 8`` and sends the burst when
it is full, when the next record belongs to another burst, or after 255 idle
cycles. A burst that was sent partly filled is completed later by a second
write with the other byte masks. Because every record carries its index, a
mem reset loses only the records in flight and never moves a later record.

The writer reports the capture tag and the end index of the last acknowledged
write. ``core`` polls that pair through a tagged handshake crossing, because
the count jumps by up to eight at an acknowledge and cannot cross as a
Gray-coded pointer. ``WRITTEN`` shows the polled count only while its capture
tag is the current one, and never more than ``ISSUED``.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect on the trace unit
   * - ``core``
     - The capture stops and the timestamp restarts at 0. The record FIFO is
       reset, and the writer drops its buffered records and ignores the
       acknowledges of writes that it had already started.
   * - ``mem``
     - The buffered records, the partial burst and the writes in flight are
       lost. ``WRITTEN`` passes over the lost records once later writes are
       acknowledged.
