Requests Lost or Changed in a Crossing Reset
============================================

Two defects of release 1.3 came from the way a ``dfl_cdc_handshake`` meets a
reset of one of its sides. Both were run at the pins of ``dfl_top`` with the
short timers before they were mended.

The first was in the MAC's bad-record request. ``record_launched`` cleared
only at the ``core`` reset and at the fall of ``record_abort_core``, so each
rise of the engine's flag was launched once. An ``rx`` reset resets both
sides of the crossing and drops a request that has not arrived. While the
receive clock is stopped a request cannot arrive, so a request launched just
before a clock stop was dropped by the clock loss 10 us later and never sent
again. The host got one code-8 frame naming the bad block, engine ``STATUS``
stayed 0x7, and the stream waited until a contents loss or a ``core`` reset.

The second was in the handshake itself. Its source cleared ``src_request``
at its own reset, while the destination follows into reset only two of its
own cycles later, through the pair's view synchronizer. In those cycles the
destination could still take a tag that had arrived and copy the cleared
word. For the transmit report that word carried a slot error count and a
contents loss count of 0, and ``rx`` compares each with the last one it took,
so it ran one abort for the zeros and another when the next real report
came. The second of these at a loss count is a contents loss that no
``sdram_cold`` preceded, so the rewind met a running engine.

Tests
-----

The three tests of ``test_crossing_resets.py`` were written from the
specification by someone other than the author of the mends, on ``b887265``,
whose RTL is that of release 1.3. Each watches the crossing's launch, take
and reset flags and fails as not reached unless a reset met a request in
flight.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Test
     - On ``b887265``
     - On ``4a5ff50`` (release 1.4 RTL)
   * - ``record_request_rx_clock_loss``
     - Request launched at 280.3 us, crossing reset by the clock loss at
       290.05 us with no take between. One status frame, code 8 on stream
       1 naming block 3, ``STATUS`` 0x7, then ``code 12 after the rx reset:
       no status frame within 300 us``. FAIL in trial 1.
     - pass, 3 of 3 trials reached: the request sent again 2.5 to 55 us
       after the drop and taken, one code-12 frame each, 246 s
   * - ``tx_reset_report_zeros_slot``
     - ``report taken at 323.312 us with its tx side in reset by tx reset
       1, loss count 0, slot errors 0``, then code-13 frames of streams 2
       and 3. FAIL.
     - pass, 32 ``tx`` resets, 3 landed on a report in flight, 256 s
   * - ``tx_reset_report_zeros_loss``
     - ``report taken at 892.811 us ... by tx reset 22, loss count 0``,
       then ``dfl_top: in_commit_core fell from 0x0049a to 0x003c8 while
       the engine ran`` and ``$stop``. FAIL.
     - pass, 34 ``tx`` resets, 3 landed, 2,019 us simulated, 520 s

The runs use fixed seeds, so the same resets land at the same times on both
RTLs. On the mended RTL the report taken at 892.811 us carries loss count 1,
the value that was sent with its tag.

Mends
-----

``2cb93bd`` keeps ``src_request`` and ``dst_response`` of every handshake
through a reset. They load only when a request or an answer is issued and
have no reset, so a transfer that the other side takes in its last cycles
copies the word that was sent with the tag. The tags pass three stages
against the view's two, so a tag that a reset itself changes never reaches
the other side before that side is in reset. This covers the transmit and
receive reports, the acknowledges, the bad-record request, the trace unit's
written count and the register-bus crossings.

The same commit had the MAC send a bad-record request again when the
crossing's source went down before the acknowledge, with a serial bit that
toggled at every rise and that ``rx`` compared with the last one it took.
The full top-level set on ``2cb93bd`` passed 89 of 91. The two
``record_abort_contents_loss`` tests failed at their second bad record with
no status frame within 1 ms: the first rise's request was dropped, the
contents loss lowered the flag before it was sent again, so ``rx`` still
held serial 0, and the next rise toggled the serial back to 0 and was
ignored.

``74bd2df`` reads ``rx``'s kept serial back into ``core`` through a
synchronizer. A rise is numbered only while the crossing is idle and takes
the serial that ``rx`` does not hold. The MAC sends it again after a reset
of the crossing until the read-back shows it taken, and ``rx`` still ignores
a request that carries the serial it holds, because the read-back lags. Both
serials clear only with ``ring_rst_n``. On ``74bd2df`` both contents-loss
tests, ``bad_record_after_core_reset``, ``bad_record_rx_reset_before_rewind``,
``bad_record_length``, ``bad_input_record`` and ``rx_reset_status_order``
passed, and the three new tests passed on ``4a5ff50``, which only adds the
version number.

What was not checked
--------------------

That a request in flight at a ``core`` reset reaches ``rx`` before the
engine numbers its next rise rests on the engine's restart taking far
longer than the two ``rx`` cycles and the two-stage read-back, which is
argued, not proved. The three-against-two stage margin of the tags is
argued from the synchronizer depths. The record test reached only single
code-12 frames, never a separate code-8 frame ahead of one. Each report
test landed three resets on a report in flight, out of about thirty.
