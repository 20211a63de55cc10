Trace Unit
==========

The trace unit records events of the core domain as 64-bit records in the
trace ring of the SDRAM, so that a capture lines up with the ASIC simulation
of the same stimulus. The timestamp counts core cycles from the release of
the core reset.

Capture
-------

Each event source has a holding register. A new event on a source whose
holding register is still full is dropped and counted. Every fourth core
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

Writing arms a new capture, which restarts the record index at 0 and discards
records still in flight of the previous one.

Ring writer
-----------

Records cross to ``mem125`` through an asynchronous FIFO and wait in a
2,048-record buffer (8 block RAMs), which covers 41 us of SDRAM latency at
the full record rate. The writer sends a burst when eight records have
collected, or after 255 idle cycles with a partial burst. Record ``i`` always
lands in beat ``i`` mod 8 of its burst, so a partial burst is completed later
by a second write with the other byte masks. The count of acknowledged
records returns to ``core`` through a Gray-coded crossing. Because that
count jumps by up to eight at an acknowledge, a copy of it steps by one per
cycle towards the true value and is crossed instead.

A mem reset drops the partial burst and the writes in flight.
