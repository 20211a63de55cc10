RGMII MAC and Framing
=====================

The MAC connects the PHY to the two rings of the spool. It receives input
frames in the ``rx`` domain, checks them and writes each block record into
the input ring. In the ``tx`` domain it reads completed output slots and sends
them as output frames, together with credit and status frames. The unit is
``dfl_mac_top``, which contains the RGMII I/O cells (``dfl_rgmii_pins``) and
the logic (``dfl_mac_core``). The core is what you time out of context,
because the I/O cells need pads.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Job
   * - ``dfl_rgmii_pins``
     - rx, mem125, txc
     - IDDRX1F on RXD and RX_CTL behind the knob's DELAYF cells
       (``dfl_rgmii_delay``), ODDRX1F on TXD, TX_CTL and TXC
   * - ``dfl_rgmii_rx``
     - rx
     - byte assembly, nibble pairing at 10 and 100 Mb/s, start-of-frame hunt,
       in-band status
   * - ``dfl_mac_rx``
     - rx
     - header checks, stream state, credit, aborts, acknowledge parsing
   * - ``dfl_ring_writer``
     - rx
     - frame buffer, input ring bursts, ``in_commit``
   * - ``dfl_ring_reader``
     - tx
     - slot descriptors and data, ``out_free``, restarts
   * - ``dfl_mac_tx``
     - tx
     - output, credit and status frames, FCS
   * - ``dfl_rgmii_tx``
     - tx, txc
     - pin registers and the 10/100 speed bridge
   * - ``dfl_mdio``
     - tx
     - MDIO master and link polling
   * - ``dfl_mac_rx_regs``, ``dfl_mac_tx_regs``
     - rx, tx
     - register-bus targets at 0x5000 and 0x4000

Ports and registers are listed in the MAC interface document. The framing
itself is defined in the specification's "Framing" section and is not
repeated here.

Receive path
------------

The PHY runs in RGMII-ID mode on receive, so data arrives centred on RXC.
Each data pin passes a DELAYF, whose setting is the receive delay knob
(:doc:`knobs`, 42 taps after reset), and is captured by an IDDRX1F. At
1000 Mb/s the rising-edge nibble is bits 3 to 0 of a byte and the
falling-edge nibble bits 7 to 4. At 100 and 10 Mb/s only the rising-edge
nibble is used, and two clocks make a byte, low nibble first. The start of
frame is found in the data itself (0xD5 after 0x55 bytes, or the nibble 0xD
after 0x5 nibbles), so a PHY that drops a preamble nibble does no harm.

While RX_CTL is low on both edges, RXD carries the in-band status: bit 0 is
link, bits 2 to 1 the speed (0 for 10, 1 for 100, 2 for 1000 Mb/s) and bit 3
full duplex. The speed selects byte or nibble mode in both directions. You
can switch the in-band status off with the receive control register and
force the speed, for a PHY that does not send it.

A frame is taken when its destination is the device MAC (a register,
02:00:00:00:00:01 after reset) or broadcast, and its EtherType is 0x88B5. The
header is judged over the three cycles after its last byte, and the payload
is delayed by the same three cycles, so a rejected frame never writes the
buffer. The checks
of an input frame of the current stream, in order of precedence, are:

#. the sequence number equals the next one expected,
#. block number, offset and block length continue the block in progress, or
   start the next block at offset 0, and the payload length is exactly
   ``min(1472, length - offset)``,
#. the frame is within credit,
#. the frame buffer has room for it.

The first failed check gives the abort code. Only when every header check
passes is the end of the frame judged, first for a receive error (RX_ER) or
a frame shorter than its payload needs or longer than 1,522 bytes, and last
for a bad FCS. A good frame is committed, and a failed one aborts the
stream. An input frame of another stream is dropped before any of these
checks, even with a bad FCS.

A frame of EtherType 0x88B5 for this device with a block type other than
input also aborts the stream when it ends with a bad FCS (code 1) or a
receive error or bad length (code 2), because its type byte may be the
damaged one. A frame of another EtherType is ignored, whatever its FCS. A good acknowledge with code
bit 1 set aborts with code 11 after its block number has been taken.

Abort codes
~~~~~~~~~~~

The code is sent in the status frame, returned in later credit frames and
kept in the receive abort register.

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - bad FCS
   * - 2
     - truncated frame (RX_ER, fewer bytes than the payload length needs, or
       more than 1,522 bytes)
   * - 3
     - sequence gap
   * - 4
     - frame without credit
   * - 5
     - block number, offset, block length or payload length out of order
   * - 6
     - partial block without a frame for the timeout
   * - 7
     - link down, from in-band status or from MDIO polling
   * - 8
     - receive reset (receive clock loss or a reset of the ``rx`` domain)
   * - 9
     - input ring write port down (reset of the ``mem`` domain)
   * - 10
     - frame buffer overrun
   * - 11
     - abort requested by the host (acknowledge code bit 1)
   * - 12
     - bad input record, reported by the engine
   * - 13
     - bad output slot descriptor met by the output ring reader
   * - 14
     - SDRAM contents lost after a clock outage (``sdram_cold`` rose)

The specification names the causes but leaves their codes to the MAC. Codes
9 and 10 have no cause in the specification, but each stops a stream. The timeout counts the millisecond tick from the
``ref`` domain, so it holds at every link speed. It fires after 100 to 101
ms (``TIMEOUT_MS`` is 101 ticks).

Input ring writer
~~~~~~~~~~~~~~~~~

Accepted beats go into a frame buffer of 512 beats of 64 data and 8 mask bits
(two DP16KD). The first frame of a block writes the 64-byte descriptor ahead
of its payload. The last beat of a frame is padded with masked beats to the
burst end, so that every frame occupies whole bursts. The buffer holds 2.7
full frames, which covers a frame in arrival while the previous one drains.
The SDRAM drains it at eight times line rate, so only a port stall of more
than about 20 µs can overrun it (code 10). A frame enters the buffer
provisionally and is committed only at its end. Then its record (end unit,
bursts, block number, last-of-block flag) joins a 16-entry record queue.

The writer loads the record at the head of the queue into registers, issues
one burst request per record burst and streams the beats from the buffer.
Requests leave through a register, at most one every second cycle, which is
32 times the burst rate of a line-rate stream. When it issues the last burst of a block it notes the
request count in a four-entry marker queue. ``in_commit`` and the committed
block number advance to that block's end once that many write acknowledges
have arrived, so the block-commit pointer only moves after the acknowledge of
the block's last burst.

Credit
~~~~~~

The credit of a stream starts at the free space of the input ring,
``2^19 - (in_commit - in_free)`` units, when the stream number is set, and
grows by every unit that ``in_free`` advances. Because the host's charge per
frame equals the units the frame takes in the ring, a frame is within credit
exactly when ``in_write + cost - in_free <= 2^19``. The receive side checks
that inequality on the synchronized ``in_free``, which can only lag, so a
host that keeps to its credit is never refused. The cumulative credit is
still counted (32 bits) because credit frames carry it.

Streams and aborts
------------------

An abort closes the stream in four steps:

#. every later frame is dropped and counted,
#. the writer drains the frame buffer and waits for every outstanding write
   acknowledge, but ``in_commit`` stays where it was at the abort, so a
   block whose last acknowledge was still outstanding is dropped,
#. ``in_write`` is set to ``in_commit``, the stream number increases by one
   and the credit restarts at the ring's free space; at a bad-record abort
   (code 12) ``in_write``, ``in_commit`` and the last committed block are
   first set back to the record and block that the engine names,
#. the abort count increases, which makes the transmit side send a status
   frame.

A frame that is arriving when an abort starts is dropped with the old
stream and counted in ``DROPS``, even when the abort ends before the frame
does. An abort that comes from outside the frame (a bad record, a slot error,
a contents loss) can end within a few cycles, and the frame's header was
judged against the old stream.

The writer keeps draining at an abort instead of dropping its buffer,
because a burst whose request was taken must still get its eight data beats
from the port. The data lands in the ring beyond ``in_commit`` and is
overwritten by the next stream.

The writer commits a block two cycles after its last acknowledge arrives,
because the acknowledge count and the done flag of the block-end marker are
both registers, and it refuses every commit from the first cycle of the
drain. A block is therefore committed only if its last acknowledge reaches
the writer at least two cycles before the cycle in which the abort is
decided. An acknowledge one cycle before that or later leaves the block out,
and the status frame names the block before it. A block that does commit is
named by the status frame, so the host's next stream starts after it. In
both cases ``in_commit``, the block in the status frame and the first block
of the next stream agree, so no block is lost or compressed twice.

A sequence gap, a bad FCS, the host's abort request, link loss, a bad input
record, a bad output slot, an SDRAM contents loss and a receive reset abort
whether or not the stream is open. Link loss aborts once for each loss,
because a flag notes whether the link has been up since the last abort. A
receive reset aborts every time except the first start after a ring reset.
Port loss aborts only an open stream.

Each of the causes below is taken once, by a flag of the kept registers, so
that a receive reset can neither lose nor repeat it. It waits while another
abort runs and then runs as an abort of its own.

.. list-table::
   :header-rows: 1

   * - Cause
     - Taken when
     - Extra step of the abort
   * - bad input record (12)
     - the engine's request arrives through the record handshake
     - ``in_write``, ``in_commit`` and the last committed block are set
       back to the record and the block before it
   * - bad output slot (13)
     - the transmit report shows a new slot error count
     - none, the input ring is kept
   * - SDRAM contents lost (14)
     - the transmit report shows a loss count other than the last one taken
     - ``in_write`` and ``in_commit`` are set to ``in_free`` at once, and
       the last committed block is kept

A contents loss that is taken while another abort drains merges into it.
The drain's code becomes 14, ``in_write`` and ``in_commit`` are set to
``in_free`` in the cycle the loss is taken, a bad-record rewind that the
drain would have made is dropped with its request, and the drain runs four
more cycles before it ends. The host therefore gets one status frame with
code 14 and the stream number raised by one, whatever abort was running
(code 8 after an ``rx`` reset with an open stream, code 9 after a port loss,
or any other). The rewind does not wait for the drain to end, which after
a port loss lasts until the port is back.

At every contents loss the engine's data path restarts before the receive
side rewinds, so the engine never reads beyond ``in_commit``. The top level
holds the engine's two spool ports down while ``sdram_cold`` is set, which
restarts the data path from ``in_free`` and ``out_done`` (a lock loss resets
``core`` as well), and the MAC's own ``sdram_cold`` input is
``sdram_cold_late``, which rises 65 ``ref`` cycles after ``sdram_cold``
(:doc:`knobs`, section Entering). By then the engine's last ``in_free`` has
reached the receive side, so ``in_commit`` is set to exactly the ``in_free``
from which the engine restarts, and ``in_free`` and ``out_done`` hold still
until the SDRAM start sequence has ended. This holds for every source of
the loss: a lock loss of 40 us or more, maintenance, and the ``ref`` reset.

A spool port that goes down skips step 2, because its acknowledges are lost.
The writer then drops its buffer, and the stream closes when the port comes
back. Complete blocks whose last acknowledge was lost are sent again by the
host. The next stream must start with block ``last committed + 1``, so block
numbers rise by one across streams as well as within them. After a ring
reset the first block is number 0.

The port's up flag and its write acknowledge each pass a register in the
spool and another in the MAC, so the MAC sees both two cycles late. The port
itself takes no request while it is down, because its ready is cleared with
it, so the late flag can only delay an abort (code 9) by two cycles, and
frames taken in those cycles belong to the stream that the abort closes.
Because the flag and the acknowledges take the same delay, every acknowledge
given before the port went down is counted before the writer sees the port
down, as it was without the registers. The output ring reader takes the read
port's up flag through the same two registers.

Kept registers
~~~~~~~~~~~~~~

These registers survive resets of ``rx``, ``tx`` and ``core``. They are
cleared only by ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Why it is kept
   * - ``in_write``, ``in_commit``, last committed block
     - rx
     - the scheduler's view of the input ring must not move back
   * - stream number, stream open flag, last abort code, abort count
     - rx
     - a reset aborts the open stream, and frames of the old stream must
       not open the new one
   * - ``out_free``, first unacknowledged block
     - tx
     - transmission resumes from the oldest unacknowledged slot
   * - slot error count, error block, open error flag, kept skips
     - tx
     - a restart must neither count a known bad slot again nor lose the
       host's skip
   * - contents loss count, flush owed
     - tx
     - every loss is dropped from the output ring and reported to ``rx``
       once
   * - last contents loss taken
     - rx
     - every loss runs exactly one abort, also after an ``rx`` reset
   * - bad-record serial, last bad-record serial taken
     - core, rx
     - a bad-record request sent again after a reset runs no second abort
   * - the four pointer crossings
     - both sides
     - a domain reset never shows the other side a pointer of zero

After an ``rx`` reset the receive side waits eight cycles for its
synchronizers, for the input port and for the first transmit report, then
aborts with code 8 if it has run before. A contents loss that the report
shows merges into that abort at once, so the host gets one status frame with
code 14. While the receive side waits, the receive report shows the coming
abort as in progress, so the framer sends no status frame of the old stream
ahead of it. The transmit side drops its last receive report while the report
crossing is down, so that the link cannot return on a report from before the
reset. The report of the wait carries the old stream number with a credit
count that the reset has cleared, and the framer sends no credit frame from
it.

Bad input records
~~~~~~~~~~~~~~~~~

The engine holds ``record_abort_core`` high from the cycle after it meets a
bad record until it has seen ``in_commit`` back at the record. Unit and block
are set a cycle before the flag and held while it is high. The MAC carries
them into ``rx`` through a ``dfl_cdc_handshake`` together with a serial bit
(below), so the request and its 53 bits arrive together and no bit relies on settling ahead of a synchronizer. The request
waits while ``rx`` is in reset, because the handshake holds its source not
ready until both sides are up.

A reset of either side of the crossing drops a request that has not yet
arrived, and the MAC sends it again once both sides are back up. This
includes a request launched while the receive clock is stopped, which cannot
arrive before the clock loss resets ``rx``. The receive side keeps the serial
of the last request that it took, and the MAC reads it back through a
synchronizer. The MAC stops sending a rise again as soon as that serial shows
it taken, and ``rx`` ignores a request that carries the serial it already
holds, because the read-back can lag behind a reset. Each rise takes the
serial that ``rx`` does not hold. It is chosen only while the crossing is
idle, so no request of an earlier rise can still arrive and change what
``rx`` holds. A rise that ended before its request arrived, at a contents
loss or a ``core`` reset, therefore leaves its serial free for the next one.
A ``core`` reset can still let a request in flight arrive in the two ``rx``
cycles before the crossing's receive side follows it into reset, and the
engine takes far longer than that to meet a record again.
Both serials are cleared only by ``ring_rst_n``, and the MAC's serial loads
only from a flop that the ``core`` reset clears. So ``rx`` takes no rise
twice, and it takes every rise whose flag stays high once both sides of the
crossing are up.

The receive side keeps the request, with its unit and block, in registers
that only ``ring_rst_n`` clears, runs the code-12 abort from them and clears
them at the rewind. An ``rx`` reset while the request is in flight or after
it has arrived therefore runs the code-8 abort first and the code-12 abort
after it, and an ``rx`` reset after the rewind runs no second code-12 abort,
although the engine's flag may still be high.

A core reset drops a request that has not yet been launched, and the engine
meets the record again after the reset. After a core reset the engine has
dispatched no block, so it does not know the block before the record, and it
names block 0xFFFF_FFFF instead of trusting the bad descriptor. The receive
side then takes the block before the record from the transmit report: the
block of the last slot before ``out_done``, which the reader knows once its
send pointer has reached ``out_done``. Every slot before the record's block
is complete after a core reset, and no later one can complete while the
engine is stopped at the record, so that block is exactly the one before the
record. The abort waits in its drain until the report gives it. A bad length
and a bad magic value are handled alike.

A contents loss ends a waiting bad-record abort on both sides. The top level
drives the engine's ``ring_lost`` from the same ``core`` flop that holds its
spool ports down, so the engine drops its flag before the receive side can
take the loss, and a request that has not been launched is never launched.
A request in flight was launched before the loss, so it reaches ``rx``
ahead of the transmit report that carries the loss, even when the receive
clock stops in between. A request that has arrived is dropped when the
receive side takes the loss, whether it was waiting or draining (Streams and
aborts). The receive side
then rewinds to ``in_free``, the host gets the one code-14 status frame and
sends the bad block again with the lost ones, and a later bad record runs
its own code-12 abort.

The ``in_free`` and ``out_done`` crossings decode their Gray code in two
register stages (``SPLIT_DECODE``), because synthesis chained the decoder's
XOR trees into 11 LUT levels. Each view therefore lags by one more cycle,
which only delays credit and output by a cycle.

Transmit path
-------------

Output ring reader
~~~~~~~~~~~~~~~~~~

The reader walks the output ring from its send pointer to ``out_done``. For
each slot it reads the descriptor burst, checks the magic value 0xDF20, the
original length (1 to 65,536) and the compressed length (1 up to the worst
case), and then reads the compressed bytes in frames of up to 1,472 bytes (23
bursts). A slot with a bad descriptor stops the reader and sets the slot
error flag. The next restart clears it. The slot size is the worst case of
the specification's "Spool" section, computed without a multiplier as
``((8N + N) >> 3) + 2`` (or ``+ 3`` when the low three bits of ``9N`` are
all ones) bytes.

Slot errors
~~~~~~~~~~~

The reader counts the block that each slot must carry, from the first
unacknowledged block at a restart up by one per slot sent. A slot whose
descriptor fails the check stops the reader and sets the slot error flag.
Unless the block is the open error block or has a kept skip (see below), the
failure also adds one to the slot error count, makes the block the error
block and opens the error. The count, the error block and the open flag are
kept through ``tx`` resets. The count reaches
the receive side in the transmit report, which aborts the stream with code
13. Status and credit frames carry the error block in their offset field
while the last abort code is 13.

An error stays open until an acknowledge frees its slot or a contents loss
drops the output ring. A restart (a resend request, the return of the link or
of the read port, a ``tx`` reset) clears the slot error flag and sends the
slots from the first unacknowledged block again. When the reader meets the
open error block again and its descriptor still fails, it stops there without
counting, so the stream that the host opened after the code-13 status frame
is not aborted again. A failure at any other block is a new error. The count
rises, the error block changes and the stream aborts with code 13 again.

The bad slot's size cannot be read from its descriptor, so the host supplies
it. An acknowledge with code bit 2 (skip) names the error block and carries
that block's original length in its length field. A skip that names the
open error block is kept by the reader, through ``tx`` resets too, until an
acknowledge frees that block's slot or a contents loss drops the output
ring. Whenever the reader stops at a block with a kept skip, it computes the
slot size from the length, queues the slot as sent, clears the slot error
flag and goes on with the next slot. A skip that arrives while a restart
runs is therefore not lost, and a restart after the skip steps over the slot
again without counting it. The skips are kept in a table of 32 entries
indexed by the low five bits of the block number, which no two
unacknowledged blocks share. A second error therefore leaves the skip of the
first in place. A repeated skip of the same block replaces the kept one. A
skip that names another block, or that arrives while no error is open, is
ignored, and a skip never frees slots as an acknowledge does.

The receive side holds acknowledges until the acknowledge crossing takes
them, in two holders, one for a skip and one for an ordinary acknowledge. A
later skip replaces a waiting skip, and a later acknowledge replaces a
waiting one with the resend bits ORed. When both wait, the skip crosses
first. No acknowledge of one kind is dropped for one of the other.

.. list-table:: Slot error cases
   :header-rows: 1

   * - Case
     - ``SLOT_ERROR``
     - Abort
     - What the host sees
   * - a bad slot at block ``E``, no error open
     - +1, block ``E``
     - code 13, stream + 1
     - one status frame, code 13, offset ``E``. Output stops after block
       ``E - 1``.
   * - restart while stopped at ``E``
     - unchanged
     - none
     - output frames of every unacknowledged block before ``E`` again, then
       nothing. A return of the link or a ``tx`` reset also sends the status
       frame of a link return, which repeats code 13, offset ``E`` and the
       current stream.
   * - skip of ``E`` while stopped at ``E``, or during a restart
     - unchanged
     - none
     - output goes on with block ``E + 1``. No output of ``E`` arrives.
   * - restart after the skip of ``E``, before an acknowledge frees ``E``
     - unchanged
     - none
     - output frames of every unacknowledged block again, except ``E``,
       which the reader steps over
   * - skip of another block, or with no error open
     - unchanged
     - none
     - nothing
   * - skip followed by an acknowledge before the crossing takes the skip
     - unchanged
     - none
     - the skip is taken, then the acknowledge frees its slots
   * - a second bad slot at block ``F``, not ``E``
     - +1, block ``F``
     - code 13, stream + 1
     - one status frame, code 13, offset ``F``

Recovery steps
~~~~~~~~~~~~~~

A host recovers from a bad output slot as follows.

#. On a status frame with code 13, take the error block ``E`` from its
   offset field and look up the original length of block ``E`` in the
   host's own record of the blocks it sent.
#. Send an acknowledge with the skip bit, block ``E`` and that length in
   its length field. Output goes on with block ``E + 1``.
#. Send the input of block ``E`` again as a new block of the open stream,
   because no output of block ``E`` will arrive.
#. When no output of a block after ``E`` arrives within the resend time-out,
   send the same skip again. A repeated skip changes nothing once its slot
   has been skipped, so it can be sent as often as needed. This covers a
   skip that was lost with its frame or in a ``tx`` reset.
#. Answer a status frame that repeats code 13 with the same block ``E``
   (after a return of the link or a ``tx`` reset) in the same way. A status
   frame with code 13 and another block names a new bad slot.

Data bursts go into a 512-beat buffer (two DP16KD). A frame is queued to the
framer when its bursts are requested, and the framer starts it only when all
of its beats are in, so a frame never runs dry on the wire. Read bursts are
tagged as descriptor or data in a 32-entry queue, so that descriptors and
data may be in flight together. Requests leave through a register, as in
the writer.

Each sent slot's end unit goes into a 32-entry queue. An acknowledge that
names block ``B`` frees every queued slot below ``B`` and advances
``out_free``. It is taken only when ``B`` lies no further than the number of
queued slots beyond the first unacknowledged block. An acknowledge beyond
them is ignored, and the host must name the block again once the slots have
been sent. The distance and the queue count are registered together, so the
check takes two cycles. The reader starts a new slot only while the queue has two
free entries, so at most 31 slots are unacknowledged. The acknowledge frame's stream field is
ignored, because block numbers are unique across streams.

Acknowledged slots leave the queue at most one every third cycle, because
the distance between the acknowledged block and the first unacknowledged
block is subtracted and compared in two register stages, and each pop must
be seen by both before the next. At line rate the host acknowledges at
most a few thousand blocks a second, so the rate is far above need.

A restart sets the send pointer back to ``out_free`` and empties the queues.
It follows a resend request, the return of the link, the return of the read
port and every ``tx`` reset. It waits until the framer is between output
frames and every read in flight has landed.

The transmit report also carries the block of the last slot before
``out_done``. It is valid while the send pointer equals ``out_done``, the
reader is idle and no restart is pending.

SDRAM contents loss
~~~~~~~~~~~~~~~~~~~

A contents loss is noted on the transmit side, whose clock comes from the
PLL. The MAC's ``sdram_cold`` input is driven by ``sdram_cold_late``
(Streams and aborts), which rises later but falls with it. ``tx`` leaves
reset with ``mem``, about 0.6 us before the SDRAM start sequence ends
(more than 200 us after a long outage), and ``sdram_cold`` stays high until
then, so ``tx`` sees every loss whether or not the receive clock runs. The
receive side does not sample ``sdram_cold`` itself, because its
synchronizer runs on the receive clock, which can be stopped for as long as
the flag is high. When
the synchronized ``sdram_cold`` is high, ``tx`` has been out of reset for two
cycles and the flag was low when it was last taken, the transmit side adds
one to its loss count (8 bits) and notes a flush as owed. Both are kept
through ``tx`` resets and clear only with ``ring_rst_n``. The detection is
armed only once ``tx`` has seen the flag low, so the high level of the
power-up after a ring reset is not a loss. Every kept register of the
transmit side clears to 0. ``ring_rst_n`` starts low at power-up while
``mem125`` can still be stopped, and in simulation the asynchronous reset
then meets no edge, so the flops start at 0 whatever their reset value.

The loss count goes to the receive side in the transmit report. The receive
side keeps the count of the last loss that it has taken, takes a loss
whenever a report shows another count, and echoes its own count in the
receive report. Any number of losses while the receive clock is stopped or
``rx`` is in reset therefore runs exactly one abort, with code 14, when
``rx`` runs again.

While a flush is owed, the reader sees the read port as down. The flush
waits for a receive report that echoes the transmit side's loss count, so
that the report's last committed block is the one that the receive side
kept when it took the loss. The reader then drops every slot: ``out_free``
and the send pointer move to ``out_done``, the queues empty, and the first
unacknowledged block becomes that last committed block plus 1. An open slot
error is closed and every kept skip dropped, and the slot error count does not
change. From a ``tx`` reset until the synchronized flag has passed its two
registers, the reader also sees the port as down, because a read that the
port accepts then would wait in the controller and return a word of the
lost ring. The last committed block does not move once the loss is taken,
because the stream aborts and the input port is then down with the clocks
or held not ready, and the engine has no block to compress after it,
because its data path restarted before the rewind (Streams and aborts).
The first read after a contents loss is therefore the descriptor at the
new ``out_done``, which the engine writes after the SDRAM restart. Bit 3 of
the transmit ``STATUS`` register shows the port itself.

The engine must not read the lost input ring between the end of the
SDRAM restart and the receive side's rewind, which with a stopped receive clock
can come at any time later. The flush-owed flag is therefore also taken into
``core`` through a synchronizer that reads as set in reset, and while it is
high, and for four ``core`` cycles after it falls, ``in_commit_core`` shows
``in_free_core``, so the engine sees an empty input ring. The flag falls at
least one ``rx`` cycle, three ``tx`` cycles and two ``core`` cycles after the
rewind, and with the four cycles this exceeds the two ``core`` cycles and
the bounded skew in which the rewound ``in_commit`` crosses.

The table shows what the host sees after a PLL lock loss, with the SDRAM
contents limit of the specification's "Clocks and resets" section between
the two lengths. ``L`` is the last committed block before the loss. Every
status frame leaves once the input port is up again.

.. list-table::
   :header-rows: 1

   * - Lock loss
     - Stream
     - Status frames
     - Then
   * - 10 us, contents kept
     - open
     - one, code 9, stream + 1, block ``L``
     - output resumes from the oldest unacknowledged block, and the host
       sends from ``L + 1`` in the new stream
   * - 10 us, contents kept
     - not open
     - one when the link returns, with the last abort code and the same
       stream
     - output resumes from the oldest unacknowledged block
   * - 100 us, contents lost
     - open or not
     - one, code 14, stream + 1, block ``L``
     - no output of a block up to ``L`` arrives any more. The host submits
       again, as new blocks, every block up to ``L`` whose output it has
       not received in full, and sends from ``L + 1``.
   * - 100 us, contents lost, receive clock stopped until after the
       power-up
     - open or not
     - one when the receive clock returns, code 14, stream + 1, block ``L``
     - as above. No output frame and no code-13 status frame comes before
       it.

Entering the maintenance mode of the knobs raises ``sdram_cold`` in the same
way and gives the same outcome as the contents-lost rows, one status frame
with code 14 for each rise of the flag. The counters of the receive
``ABORT`` register rise by one for each status frame of this table,
``IN_WRITE`` and ``IN_COMMIT`` read the same value after a code-14 abort,
and ``RESTARTS`` counts the restart of each flush.

Framer
~~~~~~

The framer sends nothing while the link is down. The link is up when the
latest receive report shows link, the receive side is out of reset, and the
synchronized ``rx_clock_lost`` is low. Only a report that has arrived since
the report crossing last came up counts. Between frames it picks, in this
order:

#. a status frame, after each abort and each return of the link, once the
   receive report shows no abort in progress,
#. a credit frame, when the credit has grown by 512 units since the last
   credit or status frame, or at a millisecond tick,
#. the next output frame.

Credit and status frames carry the stream number, the cumulative credit,
the last committed block and the last abort code from the receive report,
which the receive side refreshes about every 100 ns through a handshake
crossing. While the last abort code is 13 their offset field holds the error
block, and otherwise 0.

No credit or status frame leaves before the first receive report after a
``tx`` reset. A status or credit frame that is due waits while the report
shows an abort in progress (``STREAM`` bit 17), and the abort's end makes a
status frame due again, so one status frame covers both. A credit frame
also waits in the cycle in which a report arrives and in the first cycle of
the link, so that a status frame made due by either leaves ahead of it.
After a PLL lock loss with an open stream the host therefore gets exactly one status frame, with code 9, or 14
when the SDRAM contents were lost, and never one with the code of the abort
before. The destination MAC is the source of the last good input or
acknowledge frame, or the host MAC register until one has arrived or when
the override bit is set. The register resets to broadcast. The sequence
number of output frames counts from 0 and restarts when the stream of the
slot changes. A ``tx`` reset restarts the count at 0. Every other restart
keeps counting.

Every byte passes one output register ahead of the pin registers. The FCS
is summed over the byte leaving that register, which keeps the byte
selection off the CRC path. Payload beats are loaded a beat ahead of their
first byte. The gap after each frame is 12 bytes.

Speed bridge
~~~~~~~~~~~~

At 1000 Mb/s TXC is the 90-degree ``txc`` clock through an ODDRX1F with
constant data, and TXD and TX_CTL change on ``mem125``, so data is centred
on TXC with the PHY's transmit delay off. At 100 and 10 Mb/s a divider in the
``txc`` domain makes TXC (period 5 or 50 cycles, 50 % duty) and toggles a
strobe once per period. The strobe reaches ``mem125`` through a two-flop
synchronizer. Because both clocks come from one PLL at a fixed 90 degrees,
the toggle always arrives 6 ns before the sampling edge, and the next
nibble reaches the pins 4.75 cycles after the toggle. TXC rises two cycles
after divider count 0. The toggle sits at count 0 (or 34 at 10 Mb/s), which
puts every nibble change in the middle of TXC low, 1.25 cycles (10 ns) from
either edge at 100 Mb/s. TX_CTL is therefore equal on both edges of a
nibble. A byte takes two nibble periods, low nibble first.

The pin registers go idle on ``tx_park``, which rises a cycle ahead of the
``tx`` reset. The framer sees park only through a register next to it, so it
may hand over one more byte, which the parked pins drop. That byte belongs to
the frame that the reset cuts. The ``tx`` reset itself reaches only reset
pins.

Both directions follow the speed of the in-band status, or the forced speed
when the in-band status is off. The receive side sees the in-band status only
between frames, so a new speed applies from the next frame. The transmit
side takes the speed of the report only while the framer is between frames,
so an output frame never changes speed in flight. A speed change that the
PHY reports with the link up therefore costs no abort and no reset, and
traffic goes on at the new speed in both directions. A PHY changes its speed
only by negotiating the link again, so a change in mid-stream normally
reaches the MAC as a link loss.
RX_DV falls in the middle of the frame, the in-band status shows the link
down in the next idle cycle, and the link comes back at the new speed. The
link loss is seen before the cut frame is judged, so the stream aborts once
with code 7, and the cut frame is dropped with it. One status frame leaves
at the new speed when the link returns, and the host goes on in the new
stream. No domain is reset as long as RXC keeps running through the change.
A PHY that stops RXC while it negotiates causes one of three outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - What the host sees
   * - link down in the in-band status, then RXC stopped for up to 10 us
     - one status frame with code 7 when the link returns
   * - link down in the in-band status, then RXC stopped for more than 10 us
     - the code-7 abort, then the ``rx`` reset and, 1 ms after RXC returns,
       the code-8 abort. The framer sends nothing while the link is down or
       the clock is lost, so one status frame with code 8 leaves when the
       link returns, naming a stream number two above the one before.
   * - RXC stopped before the in-band status showed the link down
     - the clock watchdog takes the link down after 10 us, and the ``rx``
       reset aborts with code 8 only, because the frozen status still shows
       the link up

MDIO, PHY reset and interrupt
-----------------------------

The MDIO master runs in ``tx`` because ``mem125`` never stops, while RXC does
during a link loss. MDC is ``mem125`` divided by 64 (1.95 MHz). A register
write starts one clause 22 read or write, and the command register shows
busy until it ends. With polling on, the master reads register 1 of the
configured PHY address every 10 ms. A cleared link bit (bit 2) counts as link
down and aborts an open stream. The PHY reset pin belongs to the top level and follows the ``ref`` reset
there.

The PHY interrupt pin ``phy_int_n`` (low active) passes a two-flop
synchronizer in ``tx``. While polling is on, each falling edge makes a poll
due at once, as if the 10 ms count had run out. The poll starts when the
access in progress ends, after a command that is already waiting. You must
set up the PHY through ``MDIO_COMMAND`` to assert the pin on a link change,
and the pin must be released before the next change can give an edge. The
MAC reads only register 1, so a PHY that releases the pin only when its own
interrupt status register is read needs that read from the host, and until
then later changes are seen by the 10 ms poll alone.

The first poll comes at the first millisecond tick after you switch polling
on, and the next ones every 10 ms. The count of millisecond ticks pauses
while polling is off, so only the first switch-on after a ``tx`` reset polls
at the next tick, and a later one goes on with the count. A poll takes 64
MDC periods (33 us).

Link state
~~~~~~~~~~

The MAC takes the link from two sources: the in-band status, unless the
receive ``CONTROL`` register switches it off, and the last MDIO poll, while
polling is on. The link is up only while every source in use reports it up.
When the two disagree, the source that reports the link down wins.

Each source can miss a loss that the other sees. The in-band status is sent
only between frames and freezes when RXC stops, and a poll sees a change up
to 10 ms late, or, with the interrupt, within the bound below.

.. list-table:: Link loss seen through the interrupt, in-band status off
   :header-rows: 1

   * - Step
     - Time
   * - pin synchronizer and poll due
     - 3 ``mem125`` cycles
   * - access in progress (a poll or a command)
     - up to 32.8 us (64 MDC periods)
   * - a command waiting for that access
     - up to 32.8 us
   * - read of register 1, which returns the latched 0, and the second read
     - 65.5 us
   * - MDIO link register to the receive link flag
     - 4 ``rx`` cycles and 1 ``mem125`` cycle
   * - total
     - 131.1 us at most, after the PHY drives the pin

The PHY's own delay from the loss to the pin is not included. A link that is wrongly taken as down costs one abort and a
resend from the host. A link that is wrongly taken as up lets the framer send
output that never arrives and keeps a stream open whose frames are lost, and
the requirement is that a lost link aborts the stream.

An MDIO down lasts until a later poll reads the link bit set, or until you
switch polling off, which takes MDIO out of the decision at once. The link
bit of register 1 latches low in the PHY until it is read, so the first read
after a loss that has already ended returns 0. A poll that reads 0 therefore
reads the register a second time at once and uses that value. Otherwise a
short loss that the in-band status had already aborted on would abort the
next stream as well, up to 10 ms after the link returned, and hold the link
down for another 10 ms.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - receive frame buffer
     - 512 × 72 bits, 2 EBR
     - a full frame is 184 beats plus 8 for the descriptor, so 2.7 frames
   * - transmit frame buffer
     - 512 × 64 bits, 2 EBR
     - 2.7 full frames, one on the wire and the next one arriving
   * - record queue, marker queue
     - 16 and 4 entries
     - records of frames in the buffer, blocks waiting for acknowledges
   * - sent-slot queue
     - 32 entries
     - slots waiting for the host's acknowledge
   * - read tag queue
     - 32 entries
     - bursts in flight on the read port

The unit uses 4 of its 8 EBRs. Its logic takes about 6,000 LUTs, which is
well over the 3,500 of the plan. Most of it is the header checks of the
receive side, the two register targets with their counters, the transmit
prefix shift register and the slot arithmetic of the reader. The run record
of the MAC gives the split by module and the timing of each run.

Decisions
---------

The specification leaves these points open. The MAC decides them as
follows.

- Block numbers continue across streams. The first block of a stream is the
  block after the last committed one, as the status frame reports it.
- A bad, truncated or out-of-order input frame aborts the stream whether or
  not the stream has opened, as long as its stream field names the current
  stream. A bad input frame whose stream field is damaged counts as a drop.
- Port loss aborts only an open stream.
- The acknowledge frame needs no stream match.
- Two abort codes are added (9 and 10), the host's request gets code 11,
  a bad input record code 12, a bad output slot code 13 and an SDRAM
  contents loss code 14.
- A bad output slot is skipped only on the host's word, because its size is
  known only from the original length, which the host holds.
- Output frames carry 0 in the code field, because a block has no status.
- MDIO lives in the transmit registers at 0x4000, not in the receive block
  that the address map names, because the receive clock stops during a
  link loss.
- A status frame is also sent when the link comes up at power-up.

PHY model
---------

``tb/models/phy.py`` is the PHY for the cocotb testbenches. It drives RXC,
RXD and RX_CTL with its own clock and collects frames from TXC, TXD and
TX_CTL. Data toward the device changes a quarter period before each RXC edge,
as a PHY in RGMII-ID mode does.

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``PhyModel(dut, period_ns=8.0, speed=1000, drift_ppm=0.0, seed=1)``
     - builds the model on the signals ``rgmii_rxc`` to ``rgmii_tx_ctl``
   * - ``await start()``
     - starts the clock, the driver and the monitor
   * - ``await send(wire, error_at=None, corrupt_at=None)``
     - sends a frame (FCS included) after the preamble. ``error_at`` raises
       RX_ER on that byte, ``corrupt_at`` flips a bit of it. Also
       ``send_frame``.
   * - ``await receive()``
     - returns the next frame from the device without preamble, FCS included.
       Also ``receive_frame``.
   * - ``await idle()``
     - waits until every queued frame is sent
   * - ``set_ppm(ppm)``
     - receive clock offset, limited to ±100 ppm. With ``drift_ppm`` set the
       offset wanders by up to that much per cycle within the same limit.
   * - ``set_speed(speed)``, ``await link_up(speed=None)``, ``await link_down(cut=False)``
     - in-band speed and link. With the link down the model sends no frame.
       With ``cut`` set, the frame in flight ends at once, as when a PHY
       loses the link or renegotiates its speed.
   * - ``stop_clock(cut=False)``, ``start_clock()``
     - holds RXC low and starts it again. With ``cut`` set, the frame in
       flight is dropped instead of resumed.
   * - ``int_n``, ``interrupt_enabled``
     - the ``phy_int_n`` pin (``PhyModel(..., interrupt=True)`` drives the
       harness signal ``phy_int_n``). With ``interrupt_enabled`` set, every
       link change from ``link_up``, ``link_down`` or ``set_speed`` pulls
       the pin low after ``interrupt_delay_ns`` (1,000 by default), and
       ``clear_interrupt()`` releases it. A test calls it when the MDIO
       model logs a read of register 1, as a PHY that clears its interrupt
       on that read would.
   * - ``bad_frames``
     - list of transmit frames without a valid preamble or with TX_ER
   * - ``send_log``, ``receive_log``, ``cut_count``
     - start and end time in ns and wire length of every frame sent and
       received (the length is None for a cut frame), and the number of cut
       frames

``tb/models/mdio_phy.py`` adds the management side of a PHY for the
top-level testbench. ``MdioPhy(dut, address=1)`` answers clause 22 reads and
writes at its address on ``phy_mdc`` and the split MDIO pins of the harness,
changing its output 300 ns after each rising edge of MDC, the latest that
IEEE 802.3 clause 22 allows. Its ``link`` attribute is the link bit of
register 1, which latches low until it is read. It logs every access in
``accesses`` and records in ``errors`` a preamble shorter than 32 bits, a bad
start, opcode or write turnaround, the line low in the first turnaround bit
of a read, and an MDC period under 400 ns or a pulse under 160 ns.

Host tool
---------

``host/dflhost`` is the host side of the framing in Python, with no package
beyond the standard library. ``frames`` builds and parses every frame type
and computes credit, record and slot sizes. ``HostSession`` keeps the stream
state. It splits blocks into frames of 1,472 bytes, sends only against
credit, restarts from the block after the last committed one when a status
or credit frame names a new stream, reassembles output blocks in order,
acknowledges each completed block and asks for a resend once when a frame
is missing. ``HostSession.poll()`` returns an acknowledge with the abort bit
when the last committed block of the credit frames has stayed behind the
last block sent for ``abort_wait`` seconds (0.2 by default) and no frame can
be sent. The wait restarts with every frame sent, every change of the
committed block and every request. ``link`` drives a board through a raw
socket. ``make host-tap`` runs that path against the Verilator top level
through a TAP device. The bench commands, the bridge transport and the
simulated clock are described in the host tool guide (:doc:`../host`).

A status frame with code 13 names the error block ``B`` in its offset field.
The session submits the data of ``B`` again as a new block at the end of its
queue, records the pair in ``resubmitted`` (new number, old number), marks
``B`` as skipped so that its output is no longer awaited, and sends an
acknowledge with the skip bit, block ``B`` and the original length of ``B``.
It does this once per error block and answers a repeated code-13 status
frame for the same block with the skip acknowledge only. ``poll()`` sends
the skip acknowledge again when no output frame beyond ``B`` has arrived for
``abort_wait`` seconds.

A status frame with code 14 names the last committed block ``L``. Every
output of a block up to ``L`` that has not arrived in full is lost with the
SDRAM. The session submits the data of each such block again as a new block,
records the pairs in ``resubmitted``, drops any part of their output, and
waits for output from block ``L + 1`` on. A code-9 status frame needs nothing
beyond the usual restart, because the contents were kept and the prototype
sends again from the oldest unacknowledged block.

.. code-block:: text

   python3 -m dflhost split FILE [--block N] [--hex]
   python3 -m dflhost parse HEXFILE
   python3 -m dflhost run INTERFACE FILE... [--block N]

Run ``PYTHONPATH=host`` for the module form. ``make mac-host-test`` runs the
unit tests.

Verification
------------

``make mac-tb`` builds ``tb/mac`` with Verilator 5.046 and cocotb 2.1.0 and
runs the tests below. Each test runs host, PHY, spool ports and an engine
stand-in together. The spool port models stall at random, acknowledge writes
after 4 to 40 cycles and return reads after 6 to 30 cycles. The engine
stand-in turns every committed input record into an output slot with
zlib's fixed-Huffman output, and the host inflates every block it gets back.
The receive clock runs at +60 ppm with drift. A tick of 20 µs stands in for
the millisecond, so the timeout fires after 80 µs, and the host's abort wait
is 4 ms unless a test sets it.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - ``round_trip``
     - blocks of 1, 63, 64, 65, 100, 1,472, 1,473, 2,944, 3,000 and 5,000
       bytes through both rings, with the frame counter and credit frames
   * - ``bad_fcs_aborts``
     - a bad FCS on the last frame of the last block aborts with code 1
   * - ``sequence_gap_aborts``, ``truncated_frame_aborts``
     - codes 3 and 2
   * - ``frame_without_credit_aborts``
     - a full ring, a host that overruns its credit, code 4 and the restart
   * - ``partial_block_timeout``
     - code 6 after the timeout
   * - ``link_loss_and_return``
     - code 7, status on return and a restart of output
   * - ``receive_clock_loss``
     - a stopped RXC and an ``rx`` reset in mid-block give code 8, and the
       stream recovers
   * - ``speed_100``, ``speed_10``
     - nibble mode in both directions, TXC made by the bridge
   * - ``output_resend``
     - a lost output frame and the resend request
   * - ``old_stream_dropped``
     - a frame of an old stream is counted as a drop and aborts nothing
   * - ``spool_port_loss``
     - code 9 and recovery
   * - ``tx_reset_resends``
     - a ``tx`` reset in mid-traffic
   * - ``abort_request_open``
     - every frame of the second block is lost, the host asks for an abort
       after its wait (150 µs here), code 11, and the block is sent again
   * - ``abort_request_not_open``
     - the same with the first block of the stream, before the stream opens
   * - ``bad_fcs_ack_aborts``
     - an acknowledge with a bad FCS aborts with code 1
   * - ``ack_beyond_sent_ignored``
     - an acknowledge of block 10 with one slot sent frees nothing, and two
       later slots stay unacknowledged until the host names them
   * - ``registers``
     - register reads and writes, undecoded addresses, the MAC filter and an
       MDIO read
   * - ``slot_error_skipped``
     - the engine stand-in writes block 1's slot with a bad magic value,
       the stream aborts with code 13 naming block 1, the host skips the
       slot and sends the block again as block 3, and every block is
       restored
   * - ``contents_loss``
     - both ports and ``tx`` go down with ``sdram_cold`` high while two
       blocks are committed but not compressed, and the spool contents are
       wiped. Exactly one status frame follows, with code 14, ``in_commit``
       is back at ``in_free``, and the host sends the lost blocks again.
   * - ``slot_error_restart``
     - the host holds back its skip of the bad slot at block 1 and the
       bench resets ``tx``, so that the reader restarts while it is stopped.
       ``SLOT_ERROR`` stays 1, every code-13 status frame names stream 1,
       the receive ``ABORT`` register reads one abort (0x010D), and every
       block is restored
   * - ``contents_loss_rx_stopped``
     - the receive clock stops before a contents loss and returns 40 us
       after the power-up has ended. Until it returns ``in_commit_core``
       equals the engine's read position, no slot error is counted, and
       exactly one status frame follows, with code 14
   * - ``record_abort_once``
     - a bad record at block 1 with block 0xFFFF_FFFF (first after a
       restart) aborts with code 12 naming block 0 from the transmit side,
       and an ``rx`` reset while the engine's flag is still high runs the
       code-8 abort but no second code-12 one

At 100 and 10 Mb/s the PHY model also samples TXD and TX_CTL at the falling
edge of TXC and reports a nibble that changed between the two edges.

The tests do not cover the frame buffer overrun (code 10), a resend request
that meets a frame in flight, the PHY interrupt, a speed change with the link
up, or trace events. MDIO
polling against a PHY that answers is tested only at the top level
(``mdio_registers_and_link`` and ``inband_down_wins``). Nor do the tests
check that a block whose last write acknowledge arrives during an abort
stays uncommitted, or that link loss and a receive reset abort a stream that
has not opened. The top-level tests of these cases are listed in the
Top-Level Testbench document. The 10 Mb/s test uses a 400 µs tick,
because a 20 µs tick makes credit frames take the whole wire at that speed.
Two planted faults were run with ``tb/mac/run.py --replace``: a sequence
check that always passes fails ``sequence_gap_aborts`` (the gap is then
reported as code 5), and a 10/100 toggle moved to count 2 fails
``speed_100`` in the PHY model's falling-edge check. With the receive side
and the output ring reader of the sources before the abort request, all
four tests that came with it fail: both abort request tests end with a block
outstanding after 2 ms, ``bad_fcs_ack_aborts`` sees no status frame, and
``ack_beyond_sent_ignored`` finds the two later slots freed. In the host
tests, a ``poll()`` that skips the wait fails
``test_lost_block_ends_in_abort_request``, and a session that ignores code 14
or sends no skip acknowledge fails
``test_contents_loss_sends_every_missing_block_again`` or
``test_bad_slot_is_sent_again_and_skipped``.

Six planted faults were run with ``--replace`` against the three tests of
the slot error, the contents loss and the bad record, and each was caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test and failure
   * - the bad-record request is never cleared after its rewind
     - ``record_abort_once``: the abort repeats, and no code-12 status frame
       leaves within 100 us
   * - an unknown block (0xFFFF_FFFF) is used as it is
     - ``record_abort_once``: blocks outstanding at the end
   * - the transmit side never drops the lost output ring
     - ``contents_loss``: a code-13 status frame follows the outage
   * - a status frame leaves while an abort is in progress
     - ``contents_loss``: a status frame with code 0 of the old stream
       comes before the code-14 one
   * - the skip acknowledge is ignored
     - ``slot_error_skipped``: blocks outstanding at the end
   * - a frame in arrival is kept when an abort starts
     - ``slot_error_skipped``: the stale frame opens the new stream, and a
       sequence gap aborts it (code 3)

Both tests fail on the RTL before the fix (``tb/mac/run.py --replace`` with
the three files of the receive side, the reader and the core): in
``slot_error_restart`` the restart counts the slot again and a second
code-13 abort opens stream 2, and in ``contents_loss_rx_stopped`` the engine
stand-in reads a descriptor of zeros from the lost ring. The case of a skip
that waits beside an ordinary acknowledge needs the acknowledge crossing
held, which only a ``tx`` reset does in this testbench, and the restart that
follows makes the acknowledge void, so no test shows it.

The input and output timing of the RGMII pins is not checked in simulation.

The slot error, the SDRAM contents loss, the bad record cases, the link-down
limit at 100 Mb/s, the speed change with the link up, the receive clock
stopped during negotiation and the interrupt pin are tested at the top level
(``bad_slot_descriptor``, ``pll_lock_loss_10us``, ``pll_lock_loss_100us``,
``bad_record_length``, ``bad_record_after_core_reset``,
``bad_record_rx_reset_before_rewind``, ``link_down_limit_100``,
``speed_change_link_up``, ``rx_clock_stop_autoneg`` and ``phy_interrupt``),
as the Top-Level Testbench document lists them.
