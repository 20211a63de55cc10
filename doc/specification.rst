Deflate Engine Prototype Specification
======================================

The prototype compresses blocks that a host sends over gigabit Ethernet and
returns each block as a raw RFC 1951 stream. It runs on an LFE5U-85F, speed
grade 8, in the CABGA756 package. The design has two parts. The engine is the
ASIC RTL: the stream scheduler and reassembly, four match lanes and four
Deflate encoders with their bit packers. The shell exists only on the
prototype: the RGMII MAC, the SDRAM spool, the trace unit, the USB FIFO bridge
with the register-bus host port, and the clocks and resets.

The engine source is the same for both targets. It reaches SRAM macros, clock
gates and the packer's half-rate clock only through the wrapper modules in
``rtl/wrappers``. The ASIC view of each wrapper is behavioral. The FPGA view
maps SRAMs onto DP16KD block RAMs and turns gated and divided clocks into
clock enables on the core clock.

This document is the reference for the RTL, the bit-exact model and the
testbenches. Ports and registers are listed in :doc:`interface`, and the
review findings with their tests are in :doc:`design_review`.

Data flow
---------

A host sends input frames that carry the bytes of numbered blocks. The MAC
checks each frame, strips the framing and writes the payload into the input
ring of the SDRAM spool. The scheduler reads whole blocks from the input ring,
gives each to the lowest-numbered free lane and reserves an output slot of
worst-case size for it in the output ring, in block order. The lane turns the
block into tokens, the encoder turns the tokens into fixed-Huffman codes, and
the packer writes the compressed bytes into the reserved slot. Reassembly
releases completed slots to the transmit side strictly in block order. The
MAC sends each released slot as output frames and keeps it until the host
acknowledges it.

Each block is compressed on its own. Its tokens depend only on its own bytes,
never on the lane that compressed it or on earlier blocks.

Derived rates
-------------

The rates below follow from the requirements and from the frame format in
`Framing`_. You need them to judge the full-length rate runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Line rate, each direction
     - 125 MB/s
     - 1 Gb/s on the wire
   * - Wire bytes of a full input or output frame
     - 1,534
     - 14 MAC header + 24 block header + 1,472 payload + 4 FCS + 8 preamble + 12 gap
   * - Payload rate of full frames
     - 119.95 MB/s
     - 125 x 1,472 / 1,534
   * - Lane rate needed
     - 0.625 bytes per core cycle
     - 125 MB/s / (4 lanes x 50 MHz)
   * - Worst compressed size of an N-byte block
     - ceil((9N + 10) / 8) bytes
     - 3 header bits, N literals of 9 bits, 7-bit end-of-block code
   * - Sustained input on incompressible data
     - 106.5 MB/s
     - a 65,536-byte block becomes 73,730 bytes in 50 full frames and one of
       130 bytes, 76,892 wire bytes, so 125 x 65,536 / 76,892
   * - SDRAM peak
     - 1,000 MB/s
     - 64 bits at 125 MHz
   * - SDRAM load at line rate
     - 600 of 700 MB/s usable
     - input write, input read, output write and output read at 125 MB/s
       each, and trace at 100 MB/s
   * - Trace write rate
     - 100 MB/s
     - one 8-byte record per 4 core cycles at 50 MHz
   * - Trace ring depth
     - 0.67 s
     - 64 MiB / 100 MB/s

The plan's figures of 120.4 MB/s and about 107 MB/s assumed 1,482-byte
payloads. The payload here is 1,472 bytes, a multiple of the 64-byte SDRAM
burst, so that every frame but the last of a block fills whole bursts. On
incompressible data the transmit side limits the input, the credit flow
control holds the host back, and no byte is lost. Credit frames take about
0.1 % of the transmit wire time (`Credit and status frames`_).

Match lane
----------

A lane compresses one block at a time. It hashes every position, inserts it
into a set-associative hash bucket, fetches the candidates of every position
that the last emitted match does not cover, compares them with the current
bytes a word at a time and picks the longest match. The token stream that
results is defined exactly by the sequential algorithm below. The RTL may
pipeline, stall and speculate in any way, but its tokens must equal the
algorithm's for every block.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BLOCK_MAX``
     - 65,536
     - longest block in bytes (shortest is 1)
   * - ``BUCKETS``
     - 1,024
     - hash buckets, 10-bit index
   * - ``WAYS``
     - 8
     - entries per bucket
   * - ``HISTORY``
     - 8,192
     - bytes of history in each bank group
   * - ``LEAD``
     - 272
     - history writer lead in bytes (68 words)
   * - ``DIST_MAX``
     - 7,920
     - largest match distance, ``HISTORY - LEAD``
   * - ``LEN_MIN``
     - 3
     - shortest match
   * - ``LEN_MAX``
     - 258
     - longest match

Hash
~~~~

Position ``p`` of an ``N``-byte block ``b`` is hashed when ``p + 2 < N``. Let
``v = b[p] | b[p+1] << 8 | b[p+2] << 16``. The bucket index is

``h(p) = (v ^ (v >> 10) ^ (v >> 20)) & 0x3FF``

that is, the exclusive OR of the 10-bit slices of the three bytes. The last
two positions of a block are never hashed, inserted or matched.

Buckets and insertion
~~~~~~~~~~~~~~~~~~~~~

A bucket holds ``WAYS`` entries. An entry is a valid bit and a 16-bit block
offset. Way 0 holds the newest entry. Position ``p`` first reads its bucket,
which gives its candidates, and then inserts itself: way 0 takes ``p``, way
``k`` takes the old way ``k - 1``, and the old way 7 is dropped. Every hashed
position is inserted, whether or not a match covers it. Positions are inserted
in increasing order, and a position always sees every insert of every earlier
position. In the RTL this takes a bypass, because a bucket can be read again
before the insert of an earlier position has reached the block RAM.

Every bucket is empty at the start of a block. The RTL does this with a bucket
epoch instead of clearing 8,192 entries. An epoch block RAM stores, for each
bucket, the epoch of the block that last wrote it. A bucket whose stored
epoch differs from the current block's reads as empty, and the first insert
of a block into it writes invalid entries to ways 1 to 7. The epoch counter
has ``EPOCH_BITS`` bits (16 in the product, a parameter so that a test can
reach the wrap). Value 0 is never used by a block. The lane sweeps every
epoch entry to 0 after each core reset and whenever the counter wraps from its
largest value back to 1. The first block after a reset uses epoch 1. A wrap
sweep may begin once the last position of a block has been inserted, before
its end-of-block token leaves, and the next block waits until it ends. A sweep writes both ports of the epoch RAM and takes
512 cycles, and the lane's block input is not ready until it is done. This
makes the first block after a reset independent of the RAM contents, which on
the ASIC are random at power-up.

Candidates and compare
~~~~~~~~~~~~~~~~~~~~~~

The candidates of position ``p`` are the valid entries of its bucket before
its own insert, newest first. A candidate ``q`` with ``p - q > DIST_MAX`` is
ignored. The length of candidate ``q`` is the number of leading bytes for
which ``b[q + i] == b[p + i]``, counted up to ``min(LEN_MAX, N - p)``. The RTL
compares four bytes at a time, and a length grows into the next word only
while every earlier word matched in all four bytes. This is the same number.
Overlap is allowed: ``q + i`` may reach ``p`` or beyond.

Hash collisions put candidates in a bucket whose bytes differ. Their lengths
are simply short, and the selector ignores them.

Selection
~~~~~~~~~

The lane is greedy. Starting at ``p = 0``:

#. If ``p + 2 < N``, compute the length of every candidate. The best is the
   longest. Among equal lengths the nearest, which is the newest, wins.
#. If the best length is ``LEN_MIN`` or more, emit a match with that length
   and distance ``p - q`` and advance ``p`` by the length.
#. Otherwise emit the literal ``b[p]`` and advance ``p`` by 1.
#. At ``p == N`` emit the end of block.

The positions inside an emitted match are covered. They are hashed and
inserted but never fetched or compared, and a covered position already in
flight is dropped before it uses a history port. Only the emitted position's
candidates are extended beyond the first word.

History and bank ports
~~~~~~~~~~~~~~~~~~~~~~

Each of the four bank groups keeps its own copy of the last ``HISTORY`` bytes
of the block as 32-bit words. Word ``w`` holds bytes ``4w`` to ``4w + 3``
(little-endian) and lives in the even bank when ``w`` is even and in the odd
bank when it is odd, at bank address ``(w >> 1) mod 1024``. A candidate at
``q`` needs bytes ``q`` to ``q + 3``, which lie in one even and one odd word,
so it takes one read port of each bank of its group. Each bank has two ports,
so a group serves two candidates per cycle and the lane serves eight.

The history writer is tied to the oldest position that the selector has not
yet decided, which is the emitted position ``p`` while its match is being
extended. Before ``p`` is extended beyond its first word, words 0 to
``floor(p / 4) + 67`` that lie inside the block have been written, and no
later word has. Bytes up to ``p + 268`` are therefore present, which covers a
258-byte match from any candidate, and the oldest word still present starts
at byte ``4 floor(p / 4) - 7920``, which is why ``DIST_MAX`` is 7,920. The
first word of a position that is issued ahead of the selector needs only its
own bytes ``p`` to ``p + 3`` and its candidates' first words, which are
present by then. A history
write takes one port of the even or the odd bank in every group and happens
once every four positions. The bank arbiter delays the candidates that lose
their port by a cycle. It may stall the lane but never changes which
candidates are compared or the bytes that they return.

Rate
~~~~

With one write every four positions, the literal rate is 0.8 bytes per cycle.
A match of ``L`` bytes costs about ``L / 4`` cycles of extension and ``L``
cycles of bucket inserts, which overlap, so a run of zeros goes at about one
byte per cycle. Every lane must average at least 0.625 bytes per core cycle on
every file of the rate corpus, measured from the first input beat of the
first block to the end-of-block token of the last.

Token format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``tok_kind``
     - Token
     - Fields
   * - 0
     - literal
     - ``tok_lit`` is the byte
   * - 1
     - match
     - ``tok_len`` is 3 to 258, ``tok_dist`` is 1 to 7,920
   * - 2
     - end of block
     - none

The model writes a token stream as text, one token a line: ``L xx`` with the
byte in two hexadecimal digits, ``M len dist`` in decimal, and ``E``.

Encoder and bit packer
----------------------

Each block becomes one raw RFC 1951 stream with a single fixed-Huffman block:
BFINAL is 1 and BTYPE is 01, the codes of RFC 1951 section 3.2.6 follow, and
the end-of-block code 256 closes it. The stream is padded with zero bits to a
whole byte. Bits are packed least significant first, and Huffman codes are
sent most significant bit first as RFC 1951 section 3.1.1 requires. Any
standard inflater restores the block exactly.

The encoder turns up to one token per core cycle into its code bits and pairs
consecutive tokens, so that one pair of at most 62 bits crosses to the packer
per half-rate cycle. The packer runs on the half-rate clock. In the ASIC view
that clock comes from the divider wrapper and the packer's phase input is
held at 1. In the FPGA view the packer runs on the core clock, and the phase
input is a clock enable that is high on every second core cycle. The pair
presented to the packer is held for two core cycles, starting on the cycle in
which the phase is high, so that it is stable for one whole half-rate period
in either view. No multicycle constraint is used, so on the FPGA the packer
must meet the full core clock.

The packer emits 64-bit words, byte 0 of the stream in bits 7 to 0. The last
word of a block may be partly filled. Its unused bytes are zero, and the
byte count of the stream comes with it. The compressed stream of a block is at most ``ceil((9N + 10) / 8)``
bytes.

Framing
-------

Blocks travel in Ethernet II frames with the IEEE local experimental EtherType
0x88B5. A 24-byte block header follows the EtherType. Its fields are
big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - type
   * - 1
     - 1
     - code (flags or status)
   * - 2
     - 2
     - stream number
   * - 4
     - 4
     - sequence number
   * - 8
     - 4
     - block number
   * - 12
     - 4
     - offset
   * - 16
     - 4
     - length
   * - 20
     - 2
     - extra
   * - 22
     - 2
     - payload length

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Use of the fields
   * - 0x01
     - input
     - host to prototype
     - sequence counts input frames of the stream from 0, block numbers rise
       by one per block and continue across streams, offset is the byte offset of the payload in the block
       and a multiple of 64, length is the block length (1 to 65,536)
   * - 0x02
     - credit
     - prototype to host
     - stream is the stream that the prototype accepts, length is the
       cumulative credit of that stream in 64-byte units, block is the last
       committed block, code is the code of the last abort, offset is the
       block of the bad output slot while that code is 13 and 0 otherwise
   * - 0x03
     - output
     - prototype to host
     - stream and block are those of the input block, offset is the byte
       offset in the compressed block, length is the compressed length,
       extra is the original length minus 1, code is 0,
       sequence counts output frames of the stream from 0
   * - 0x04
     - status
     - prototype to host
     - sent at each abort and when the link returns, with the same fields as
       a credit frame
   * - 0x05
     - acknowledge
     - host to prototype
     - block is the first block that the host has not received in full; code
       bit 0 asks the prototype to resend from that block, and code bit 1
       asks it to abort the input stream. Code bit 2 (skip) instead names
       the block of a bad output slot, with that block's original length in
       the length field, and asks the prototype to step over the slot

An input frame carries bytes ``offset`` to ``offset + payload length - 1`` of
its block. Every input frame except the last of a block carries exactly 1,472
bytes, so a 65,536-byte block takes 45 frames. An output frame carries at most
1,472 bytes in the same way.

Streams and credit
~~~~~~~~~~~~~~~~~~

The prototype accepts one stream number at a time. It starts at 0 after
power-up and increases by one at every abort, including the abort that an rx
reset causes. The stream number, the ring pointers and the last committed
block are kept in the ring logic, which only the power-up reset clears, so
they survive rx and tx resets. Block numbers continue across streams: the
first block of a new stream is the last committed block plus 1. Input frames of any other
stream are dropped and counted, so frames that were already on the wire when
an abort happened never abort the new stream.

The host may send input only against credit. A block costs one 64-byte unit
for its descriptor, charged with its first frame, and ``ceil(payload / 64)``
units per frame. At the start of each stream the credit is the free space of
the input ring, and it grows as the scheduler frees space. The count restarts
at every new stream, so credit that was spent on dropped frames is never lost.

Credit and status frames
~~~~~~~~~~~~~~~~~~~~~~~~

A credit frame is sent whenever the credit has grown by 512 units (32 KB)
since the last one, and at least every millisecond while the link is up even
when nothing has changed, so that a lost credit frame never stalls the host.
At line rate that is about one 84-byte frame per 0.27 ms.

Aborts
~~~~~~

Any of these aborts the open stream: an input frame with a bad FCS, a
truncated frame, a sequence gap, a frame without credit, a block number or
offset out of order, a partial block that gets no frame for 100 ms, an abort
request from the host, link loss, loss of the receive clock, a bad input
record, a bad output slot and the loss of the SDRAM contents. A stream is
open from its first input frame. A bad FCS aborts whatever the frame's block
type says, except on an input frame of another stream, which is dropped
because the stream check comes first, and a sequence gap, an abort request and the loss of link or
clock abort even when the stream is not open. The checks of an input frame
run in this order: the stream number (a frame of another stream is dropped),
then sequence, block, offset and credit (each aborts), then the writes, and
last the FCS.

At an abort the partial block is dropped, its credit returns, the stream
number increases, and a status frame reports the code and the last committed
block. Every input write that is not yet acknowledged is dropped with it, and
its acknowledge never moves ``in_commit``, so a block whose last frame had
arrived but whose writes were still in flight is dropped and must be sent
again. Blocks that were committed before the abort are compressed and sent as
usual.

A bad input record is a descriptor that the scheduler reads from the input
ring with a magic value other than 0xDF10 or a length outside 1 to 65,536.
Its length cannot be trusted, so no later record can be found. The scheduler
stops at it, and the receive side aborts the stream with code 12 whether or
not the stream is open. The abort rewinds ``in_write`` and ``in_commit`` to
the start of the bad record and makes the block before it the last committed
block, so the status frame names that block and the host sends the bad block
and every later one again in the new stream. Blocks dispatched before the
bad record are compressed and sent as usual. Once ``in_commit`` is back at
the record and those blocks are complete, the engine restarts its data path
as after a ``mem`` reset and reads again from ``in_free``.

A bad output slot is a slot descriptor that the transmit side reads with a
magic value other than 0xDF20 or a length outside its range. Its size cannot
be trusted, so output stops at it and the stream aborts. The status frame
names the slot's block, and the host submits that block's data again as a new
block and answers with a skip acknowledge that gives the block's original
length, from which the transmit side computes the slot size and goes on.

The SDRAM contents are lost after a clock outage longer than the contents
limit of "Clocks and resets". The stream then aborts whether or not it is
open, the input ring is emptied back to ``in_free`` and the output ring
forward to ``out_done``, and the status frame names the last committed
block. Every block up to it whose output has not arrived in full is lost,
and the host submits its data again as new blocks.

The host must ask for an abort when the last committed block in the credit
frames has not reached the last block that it sent for 200 ms and it has no
further frame to send. Without that request, a stream whose last frames are
lost on the wire after they used up the credit would wait for ever, because
no partial block exists to time out and no later frame shows a gap.

Output delivery
~~~~~~~~~~~~~~~

Output frames are sent in block order. The transmit side keeps every slot
until the host acknowledges it. While the link is down it sends nothing, and
when the link returns it resends from the oldest unacknowledged block. A
frame already started when the link goes down is finished. The host can see
one more frame start after the first receive clock edge that samples the
link down in the in-band status (RX_CTL low on both edges, RXD bit 0 low),
but no frame starts later than the limit below. The PHY shows the status
only between received frames, so a frame in progress from the host delays
that edge by up to one frame time.

.. list-table:: Last output frame start after the in-band link-down status
   :header-rows: 1

   * - Step
     - Cycles
     - 1,000 Mb/s
     - 100 Mb/s
     - 10 Mb/s
   * - pin registers and status register
     - 2 ``rx``
     - 16 ns
     - 80 ns
     - 800 ns
   * - receive report crossing: the report taken in that cycle
       finishes (6 ``mem125``, 6 ``rx``), the next one carries the status
       (6 ``mem125``)
     - 6 ``rx`` + 12 ``mem125``
     - 144 ns
     - 336 ns
     - 2,496 ns
   * - report register to the transmit link flag, which can start one
       more frame in the cycle it falls
     - 1 ``mem125``
     - 8 ns
     - 8 ns
     - 8 ns
   * - frame start to the first byte taken by the pin registers, which
       below 1,000 Mb/s waits for the byte strobe (every 10 or 100 cycles)
     - 4, 14 or 104 ``mem125``
     - 32 ns
     - 112 ns
     - 832 ns
   * - TX_CTL at the pin to the TXC edge that samples it (the 90-degree
       shift, or half of TXC low)
     - 0.25, 1.25 or 12.5 ``mem125``
     - 2 ns
     - 10 ns
     - 100 ns
   * - total
     - 8 ``rx`` + 17.25, 28.25 or 129.5 ``mem125``
     - 202 ns
     - 546 ns
     - 4,236 ns

The ``rx`` cycle is 8, 40 and 400 ns. The crossing figures count three
synchronizer stages and one cycle of metastability on each side.

The host can also ask for a resend with the acknowledge frame's resend bit.
An acknowledge frees slots only up to the slots already sent, and one that
names a block beyond them is ignored.

Spool
-----

The SDRAM holds 128 MiB, addressed in bytes and accessed in 64-byte bursts.

.. list-table::
   :header-rows: 1

   * - Region
     - Byte addresses
     - Contents
   * - input ring
     - 0x000_0000 to 0x1FF_FFFF
     - block records from the MAC
   * - output ring
     - 0x200_0000 to 0x3FF_FFFF
     - output slots from the encoders
   * - trace ring
     - 0x400_0000 to 0x7FF_FFFF
     - 64-bit trace records

Ring pointers count 64-byte units. Each ring holds 2^19 units, and a pointer
has 20 bits so that a full ring differs from an empty one in the top bit.

A block record in the input ring starts with a 64-byte descriptor. Beat 0
holds the magic value 0xDF10 in bits 15 to 0, the stream number in bits 31 to
16 and the block number in bits 63 to 32. Beat 1 holds the block length in
bits 31 to 0. The other beats are zero. The block's bytes follow from the next
unit, byte ``k`` at byte address ``(record + 64 + k)`` modulo the ring. A
record takes ``1 + ceil(N / 64)`` units.

An output slot has the same shape with magic value 0xDF20 and the compressed
length in bits 63 to 32 of beat 1. Beats 2 to 7 are zero. It takes
``1 + ceil(ceil((9N + 10) / 8) / 64)`` units, reserved at dispatch.

.. list-table:: Ring pointers
   :header-rows: 1

   * - Pointer
     - Owner
     - Meaning
   * - ``in_write``
     - MAC receive
     - end of the last good frame; rewound to ``in_commit`` at an abort
   * - ``in_commit``
     - MAC receive
     - end of the last block whose every write is acknowledged
   * - ``in_free``
     - scheduler
     - end of the oldest block whose output slot is complete
   * - ``out_reserve``
     - scheduler
     - end of the last reserved slot
   * - ``out_done``
     - reassembly
     - end of the last slot, in block order, whose every write is acknowledged
   * - ``out_free``
     - MAC transmit
     - end of the last slot that the host has acknowledged

A block frees its input record only when its output slot is complete. A core
reset therefore loses no committed block: after it, the scheduler starts again
from ``in_free`` and ``out_done``.

Memory ports
~~~~~~~~~~~~

Every user of the SDRAM has a spool port in its own clock domain. A port
issues requests for 64-byte bursts. A write request is followed on the write
data channel by eight beats of 64 bits, each with a byte mask. A read request
returns eight beats in order. A port gets one write acknowledge per write
request, in request order, once the controller has issued the burst's WRITE
command and its last data beat to the memory. A read issued after a write's
acknowledge returns the written data. Nothing else orders the requests of
different ports. A slot is therefore complete, and a block committed, only
when the acknowledge of its last write has arrived.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``ref``
     - 25 MHz
     - oscillator
   * - ``core``
     - 50 MHz
     - PLL
   * - ``mem125``
     - 125 MHz
     - PLL, drives the ``mem`` and ``tx`` reset domains
   * - ``rx``
     - 125, 25 or 2.5 MHz
     - PHY receive clock
   * - ``usb``
     - 100 MHz
     - FIFO bridge clock

Every clock has its own reset domain: ``ref``, ``core``, ``mem``, ``tx``,
``rx`` and ``usb``. A reset is asserted and released synchronously to its own
clock while that clock runs, and is asserted asynchronously only when the
clock has stopped (PLL lock loss, receive clock loss). Pin registers go to
their idle state one cycle before the logic behind them is reset, so that a
reset can never put a half-changed command on a pin. A register write can
start a reset of any one domain. The pulse is timed in ``ref`` and has a
fixed length, and the reset control register is served by the ``usb`` side
of the register-bus host port. Every crossing FIFO is reset when either side
is, and both sides stay not ready until both have left reset.

A loss of PLL lock resets ``core``, ``mem`` and ``tx``, whose clocks come from
the PLL. It leaves ``rx`` and ``usb`` running on their external clocks, so
that the register bus can still report the lock state. The three domains
leave reset 10 us after the lock returns, and each unit then acts as after a
reset of its own domain (table below). An open stream aborts with code 9,
because the input ring port goes down, the transmit side resends from the
oldest unacknowledged slot, and the engine compresses the blocks in flight
again. While the lock is lost, register accesses to ``core``, ``mem`` and
``tx`` get the clock-stopped status, and then the in-reset status until
those domains leave reset. The image is never reloaded.

The SDRAM gets no refresh while its clock is stopped. Its contents survive
as long as no more than eight refreshes are postponed, so the gap between two
REFRESH commands must stay within 8 × 7.8125 = 62.5 us. Around a lock loss
that gap is made of three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Longest
   * - last REFRESH before the loss (one refresh interval of 960 cycles and
       the 15 cycles in which an owed refresh is issued)
     - 7.80 us
   * - the outage, from the fall of LOCK to its return
     - L
   * - LOCK through two ``ref`` flip-flops, the 250-cycle lock wait, the
       reset synchronizer and PRECHARGE ALL with tRP before the first
       REFRESH of the restart
     - 10.25 us

The contents therefore survive an outage of up to 62.5 - 7.80 - 10.25 =
44.45 us. The reset unit counts the ``ref`` cycles for which LOCK stays low,
and an outage of 1,000 cycles (40 us) or more counts as a loss of the SDRAM
contents. That leaves 4.45 us for the two-cycle uncertainty of the LOCK
synchronizer and for the figures above, which are assumed from a -7 grade
part. An outage between 40 and 44.45 us is treated as a loss although the
contents would survive it.

After a loss the reset unit sets ``sdram_cold``, and the SDRAM controller
repeats the whole power-up sequence at its next start: the 200 us wait,
PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE. Power-up and the
reset pin set ``sdram_cold`` as well, so the first start after configuration
takes the same path. The controller reports the end of the sequence through
``sdram_initialized``, and the reset unit then clears ``sdram_cold``. While
``sdram_cold`` is set the rings hold nothing that can be used. The engine's
two spool ports are held down, so the engine restarts from ``in_free`` and
``out_done`` before the MAC takes the loss. MAC receive
aborts the open stream with code 14 and restarts its rings and credits, the
transmit side drops the output ring before its first read and sends no
status frame from before the loss, and the trace unit marks the capture
broken. The ``mem`` domain leaves reset 10 us after the
lock returns as before, so the register bus answers during the 200 us wait,
and bit 1 of the SDRAM ``STATUS`` register shows the restart. The input ring
write port stays down until the controller runs. The output ring read port
comes up with ``mem`` and ``tx``, and a read that it takes during the wait
is served after it from the lost contents, so the transmit side holds its
reads back itself.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - ``core``
     - Lanes, encoders, scheduler and trace front end restart. Blocks in
       flight are compressed again from the input ring. Slots that were
       complete stay complete. The trace timestamp restarts at 0. Register
       accesses to core get an error response until the reset ends.
   * - ``mem``
     - The SDRAM pins go to deselect with DQM high and DQ released. The
       controller restarts with PRECHARGE ALL, refresh and a mode-register
       load, and with the 200 us wait before them while ``sdram_cold`` is
       set. SDRAM contents survive the restart. Every spool port drops its
       ``port_up`` flag, and a request that was accepted but not completed
       is lost. Each port user then restarts its current operation from its
       own pointers, which live in its own domain: MAC receive aborts the
       open stream, the engine restarts as after a core reset (the trace
       timestamp runs on), MAC transmit cuts the frame in flight and resends
       from the oldest unacknowledged block, and the trace writer drops the
       records in flight.
   * - ``tx``
     - The frame in flight is cut, and the host sees a bad FCS or a short
       frame. Transmission resumes from the oldest unacknowledged slot.
   * - ``rx``
     - The open stream aborts with status, and the stream number
       increases.
   * - ``usb``
     - The FIFO bridge strobes go inactive, and a command in flight is lost.
   * - ``ref``
     - Only by power-up or the reset pin. All other domains reset with it,
       and ``sdram_cold`` is set.

A reset of ``ref`` also returns both knobs to their reset values (below).
No other reset touches them.

Bench knobs and maintenance
---------------------------

Two captures rest on board figures that no run can measure, so each has a
knob that the host moves at run time through register target 6 in the
``ref`` domain (:doc:`spec/knobs`):

.. list-table::
   :header-rows: 1

   * - Knob
     - Range
     - Reset value
   * - RGMII receive delay, one DELAYF setting on RXD 3 to 0 and RX_CTL
     - 0 to 127 taps
     - 42 taps
   * - SDRAM clock phase (dynamic phase of the PLL output that forwards the
       SDRAM clock) and the read capture edge
     - 32 steps of 0.25 ns on capture edge 0 or 1 (``CAPTURE_DELAY`` 4 or
       5)
     - phase 0 on edge 0

The receive delay can be moved at any time. Frames received during a move
can fail their FCS. The SDRAM knob moves only in maintenance. Entering
maintenance declares the SDRAM contents lost exactly as a long lock loss
does: the open stream aborts with code 14, the rings and credits restart,
an armed or unread capture is marked broken, and every spool port is held
not ready, so that only the SDRAM access registers reach the memory.
Leaving maintenance repeats the power-up sequence at the chosen setting
before the ports come up. The windows of both knobs on the assumed board
figures are in :doc:`io_timing`, and the host tool's scans that find them on
a board are in :doc:`host` and :doc:`bringup`.

The host port's ``VERSION`` register gives the framing version and the
release, and ``SOURCE_HASH`` a hash of the RTL and constraint sources
(:doc:`spec/usb`). A trace capture that runs longer than the ring sets
``WRAPPED``, and an offload of a wrapped capture that is done or stopped
returns the last 8,388,608 records, oldest first (:doc:`spec/trace`).
