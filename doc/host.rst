Host Tool
=========

The host tool ``dflhost`` drives the prototype from a bench computer. It
sends streams over a raw Ethernet socket in the block framing of the
specification, and it reaches the register bus and the trace ring through
the USB FIFO bridge. The same package is the host side of the top-level
testbench, so the framing, the stream session, the scans and the trace
labeling that you run on the bench are the code that the testbench runs.

The tool needs Python 3 and nothing beyond its standard library. Run it from
the repository as a module::

   PYTHONPATH=host python3 -m dflhost COMMAND [OPTIONS]

The raw socket needs the ``CAP_NET_RAW`` capability (or root), and the bridge
path must be readable and writable by you.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Command
     - Needs
     - What it does
   * - ``split FILE``
     - nothing
     - prints the input frames of a file, one a line (``--hex`` for whole
       frames), as the session would send them with unlimited credit
   * - ``parse FILE``
     - nothing
     - describes frames given in hex, one a line
   * - ``identify``
     - ``--bridge``
     - reads and prints the image identification (see below)
   * - ``read ADDRESS...``
     - ``--bridge``
     - reads registers and prints each value, or its error status
   * - ``write ADDRESS VALUE``
     - ``--bridge``
     - writes a register and prints the status
   * - ``run INTERFACE FILE...``
     - raw socket, ``--bridge`` optional
     - compresses the files in blocks of ``--block`` bytes (65,536) on the
       prototype, inflates every output block and compares it with its input
   * - ``rx-scan``
     - ``--bridge``, ``--interface``
     - scans the receive delay ``RX_DELAY`` and sets the middle of the widest
       passing run
   * - ``sdram-scan``
     - ``--bridge``
     - scans the SDRAM clock phase and read capture edge ``SDRAM_PHASE`` in
       maintenance mode and sets the middle of the passing run
   * - ``memtest``
     - ``--bridge``
     - runs the full SDRAM pattern set once at the setting in use
   * - ``trace-arm``
     - ``--bridge``
     - stops the capture, sets ``TRIGGER_VALUE`` (``--value``), ``TRIGGER_MASK``
       (``--mask``), ``PRE_COUNT`` (``--pre``, 0), ``POST_COUNT`` (``--post``,
       8,388,607) and ``FILL`` (``--fill``), and arms a new capture. Value and
       mask default to 0, so the first record is the trigger
   * - ``trace-stop``
     - ``--bridge``
     - stops the capture
   * - ``trace-offload``
     - ``--bridge``
     - offloads the trace capture and writes every record with its label

Options follow the command. These are common to the commands that use them:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Option
     - Meaning
   * - ``--bridge PATH``
     - the bridge transport, a Unix-domain stream socket or a character device
   * - ``--interface NAME``
     - the network interface of the raw socket for ``rx-scan`` (``run`` takes
       it as its first argument)
   * - ``--sim-clock PATH``
     - take every time from a simulated clock file instead of
       ``time.monotonic`` (see Clock source)
   * - ``--sim-clock-stall SECONDS``
     - wall time after which a simulated clock that has stopped moving ends
       the command (300, 0 turns the check off)
   * - ``--reply-timeout SECONDS``
     - time without a word of an expected bridge reply before the tool finds
       its place again and fails the command (1.0)

A ``run`` starts a new host session. Before it sends its first input frame
it takes the stream number and the last committed block from the first
credit or status frame, and numbers its blocks from the block after that,
because block numbers continue across sessions. You can therefore run
``run`` again on a prototype that has served an earlier session.

Every command that opens the bridge identifies the image first and stops if
the image is refused. If ``sdram-scan`` or ``memtest`` stops on an error or
an interrupt, the tool writes 0 to ``MAINTENANCE`` before it exits, so that
the spool ports come up again.

Exit codes
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 0
     - the command ran and its check passed
   * - 1
     - the command ran and its check failed. A block differs or is missing, a
       scan found no passing setting, the memory test found a mismatch, an
       offload returned a zero word where a record was due or cannot return
       the capture, a capture was armed with ``BROKEN`` still set, or a
       ``read`` or ``write`` answered an error status
   * - 2
     - the command line is wrong
   * - 3
     - the image was refused, because ``IDENTITY`` is not 0x4446_4C00 or the framing
       version in ``VERSION`` differs from the tool's own (1)
   * - 4
     - the transport failed. The bridge or the interface cannot be opened, a
       reply did not come in time, a reply is malformed, a register access
       answered an error status that the command does not expect, the run
       limit passed, or the simulated clock stopped

Messages go to the standard error stream, prefixed with the command name.
The lines of the scans and the memory test, and the records of an offload,
go to the standard output.

Identification
--------------

When it connects, the tool reads three host port registers and prints one
line such as::

   identify: image release 1.4, framing version 1, source hash 0x1f2e3d4c

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Use
   * - ``IDENTITY``
     - 0x000
     - must read 0x4446_4C00
   * - ``VERSION``
     - 0x004
     - bits 31 to 16 the framing version, which must equal the tool's own
       (1), bits 15 to 8 and 7 to 0 the release (major, minor)
   * - ``SOURCE_HASH``
     - 0x02C
     - the low 32 bits of the SHA-256 of the RTL and constraint sources
       that the image was built from, printed in hex

The hash tells you whether two images were built from the same sources, and
it does not change with documents. An image of an earlier release, whose
``SOURCE_HASH`` address is not decoded, is printed with the hash
"not available", and it is still accepted when its framing version matches.
A refused image ends the command with exit code 3 and a message that names
both framing versions.

Bridge transport
----------------

The bridge chip carries 32-bit words. The tool reads and writes them as a
stream of bytes, four per word, little-endian, over ``--bridge PATH``. The
path is either a Unix-domain stream socket, which the tool connects to (the
Verilator harness listens on one), or a character device, which it opens for
reading and writing (the bench driver of the bridge chip). The tool tells
them apart by the file type of the path.

Each command is a header word, opcode in bits 31 to 24, tag in bits 23 to 16
and a 16-bit field, followed by its data words, as the USB Bridge and
Register-Bus Host specification gives them. The tool uses four of them:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Reply the tool checks
   * - 0x00
     - echo of a field
     - header 0x80 with the same tag, then the field
   * - 0x01
     - register read
     - header 0x81 with the same tag, then the data
   * - 0x02
     - register write
     - header 0x82 with the same tag, then zero
   * - 0x03
     - trace offload of a count of bursts from a burst address
     - header 0x83, the granted count, 16 words per granted burst, header
       0x84 with the same tag and the status, and the count of beats read

The tool sends one command at a time and steps the tag by one for each.
The status is bits 15 to 8 of the reply header. A register read or write
whose status is not 0x00 raises an error that names the address, the status
and its meaning, and a command that expects an error (for example a phase
write outside maintenance) takes it as its answer.

A reply whose header carries another opcode or tag means that the tool has
lost its place. It then finds it again as the specification describes:
it discards what it has received, sends echo commands with fresh tags and
distinct fields until the reply to one of them comes back with its own tag
and field, and fails the command with exit code 4 after eight attempts. The
command in flight is never repeated by itself, because a write may have been
carried out.

Clock source
------------

Every time-out, resend timer, abort wait and run limit of the tool takes its
time from one clock object, which the command line builds once and hands to
the session, the link, the bridge and the scans. By default it is
``time.monotonic``.

With ``--sim-clock PATH`` the clock reads the file at ``PATH`` instead. The
file holds 8 bytes, a little-endian unsigned 64-bit count of simulated
picoseconds, which the simulation harness rewrites in place as simulated
time advances. The clock returns that count divided by 10\ :sup:`12`, in
seconds. It reads the file until two reads in a row agree, so that a read
that meets a rewrite is never taken. A file that is missing or shorter than
8 bytes ends the command with exit code 4.

The tool waits for a reply or a time by polling the transport in short
pauses (1 ms of wall time at most) and comparing the clock with the deadline
after each pause. The pauses only bound the work of the bench computer, and
no decision rests on them. With a simulated clock the defaults below
therefore mean simulated time, the board defaults stay unchanged, and the
simulated run takes exactly the code path of the bench. Because the
simulation runs about twenty thousand times slower than the board, a bridge
reply time-out of 1 s of simulated time is about five hours of wall time.
Shorten it there with ``--reply-timeout`` (1 ms of simulated time is still
a hundred times the register bus's own time-out), and shorten the waits and
the ranges of the scans with their options.

A simulated clock that does not move for ``--sim-clock-stall`` seconds of
wall time (300) means that the harness has stopped, and the command ends with
exit code 4 instead of waiting for ever. This check watches the clock
source itself and is not a time-out of the tool.

Time-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - Time
     - Board default
     - Option
     - Used by
   * - run limit of a whole run
     - 10 s
     - ``--timeout``
     - ``run``
   * - resend request when no frame came from the prototype
     - 0.1 s
     - ``--resend``
     - ``run``
   * - abort wait, while sent blocks stay uncommitted and nothing can be sent
     - 0.2 s
     - ``--abort-wait``
     - ``run``
   * - bridge reply, while no word of the reply arrives
     - 1.0 s
     - ``--reply-timeout``
     - every bridge command
   * - knob controller, until the setting is reached with the stepping bit clear
     - 0.1 s
     - none
     - both scans
   * - receive settle after a step, for the link to come up and earlier frames to drain
     - 2 ms
     - ``--settle``
     - ``rx-scan``
   * - answer to one probe frame
     - 10 ms
     - ``--answer-wait``
     - ``rx-scan``
   * - SDRAM restart, until the start sequence is done after a phase write or a change of maintenance
     - 0.1 s
     - none
     - ``sdram-scan``, ``memtest``
   * - SDRAM access, until the busy bit of ``ACCESS_COMMAND`` clears
     - 10 ms
     - none
     - ``sdram-scan``, ``memtest``
   * - trace, until ``WRITTEN`` reaches ``ISSUED`` of a finished capture
     - 1.0 s
     - none
     - ``trace-offload``

The first three are those of release 1.1. A time-out of the run limit, a
bridge reply, a knob step, an SDRAM restart, an SDRAM access or the trace
ends the command with exit code 4. The receive settle and the probe answer
only decide whether a setting passes.

Receive delay scan
------------------

``rx-scan`` finds the window of the RGMII receive delay (``RX_DELAY``,
0x6000), which moves all five receive inputs together by 0 to 127 DELAYF
taps. For each setting from ``--first`` (0) to ``--last`` (127) in steps of
``--step`` (1) it does the following:

#. It writes the setting and waits until ``RX_DELAY`` reads it back as
   reached, with the stepping bit clear.
#. It waits the receive settle time, reading the MAC receive ``LINK``
   register (0x5000) until bit 4 (link down as used) is clear and taking
   every frame that arrives. A link that stays down fails the setting, and
   no probe is sent.
#. It reads ``FCS_ERRORS`` (0x5020), then sends ``--frames`` (16) probe
   frames one after the other, each after the answer to the one before or
   after the answer wait has passed, and reads ``FCS_ERRORS`` again.

The probe is an acknowledge frame with the abort bit (code bit 1), padded
to the minimum frame length with the bytes 0x55, 0xAA, 0x00 and 0xFF in turn so
that every receive data line changes on both clock edges. It names as its
block the first unacknowledged block (transmit ``UNACKED_BLOCK``, 0x402C),
so it frees no output slot. The design answers each such frame, whether a
stream is open or not, with one abort of code 11 and one status frame, and
the abort raises the stream number. An answer is a status frame with code
11 and a stream number newer than any seen before its probe. A probe that
the MAC mis-samples gives no answer, or one with code 1 or 2, and moves
``FCS_ERRORS`` if the frame was seen at all. Input frames would need a
stream, credit and the engine, and credit frames come on a timer, so neither
answers frame for frame.

A setting passes when every probe is answered and ``FCS_ERRORS`` did not
move. The scan prints one line per setting and then the window, for
example::

   rx-scan: tap 44: 16 of 16 answered, 0 FCS errors, pass
   rx-scan: window 31 to 58 (28 settings), set 44

Note that every probe aborts the stream, so run the scan before you start
streams, and expect the stream number to have moved by the number of
answers.

SDRAM phase scan
----------------

``sdram-scan`` finds the window of the SDRAM clock phase and read capture
edge (``SDRAM_PHASE``, 0x6004). A phase is one of 32 steps of 0.25 ns counted
from the static phase of release 1.1, modulo one 8 ns period, and the edge
is 0 (``CAPTURE_DELAY`` 4) or 1 (``CAPTURE_DELAY`` 5). The knob moves only in
maintenance mode (``MAINTENANCE``, 0x6008), whose entry declares the SDRAM
contents lost: open streams abort with code 14, the rings and credits
restart and a trace capture is marked broken. Offload a capture that you
still need before you scan.

The scan enters maintenance and waits until ``MAINTENANCE`` reads 0x5
(maintenance on, spool ports held, no start sequence running). Then, for
each edge and each of the 32 phases, it does the following:

#. It writes the setting and waits until ``SDRAM_PHASE`` reads it back as
   reached, with the stepping bit clear and the edge in use.
#. It waits until ``MAINTENANCE`` reads 0x5 again and the SDRAM ``STATUS``
   bit 0 (controller running) is set. Every phase write restarts the SDRAM
   controller with PRECHARGE ALL, eight refreshes and LOAD MODE at the new
   setting, so a setting never inherits a mode register or contents that
   commands mis-sampled at an earlier setting have changed.
#. It runs the short pattern test below through the SDRAM access registers.
#. It reads ``MAINTENANCE`` and ``RESET_STATUS``. When the start sequence
   is running again or ``mem`` is in reset, the controller restarted under
   the test, and the setting is tested once more from step 1.

A setting passes when the short test reads back every word it wrote. When
the scan covers the whole period (every phase, or every n-th phase from 0),
the phases of one edge form a circle, so a passing run can wrap from phase 31
to phase 0, and when every phase of an edge passes, the middle is phase 0.
The scan takes the widest passing run of each edge, picks the edge with the
wider run (edge 0 when they are equal), sets the middle of that run, and
leaves maintenance. It waits until ``MAINTENANCE`` reads 0, which happens
once the start sequence has run again at that setting and the spool
ports are up. When no setting passes, it restores the setting read before
the scan, leaves maintenance in the same way and exits with code 1. Options ``--edges``
(``0,1``) and ``--phases`` (``0-31``) limit the scan for simulation.

Short pattern test
~~~~~~~~~~~~~~~~~~

The SDRAM is 64 bits wide, four x16 chips in parallel, and every word that
the test compares covers all four chips and both SDRAM clock outputs. Each
group below writes all of its words first and then reads them back, and the
groups run in turn.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Group
     - Words
     - Catches
   * - data lines
     - 12 words at word addresses 0x100 to 0x10B: for k = 0 to 5, the word
       whose bit i is bit k of i (0xAAAA_AAAA_AAAA_AAAA, 0xCCCC..., up to
       0xFFFF_FFFF_0000_0000), and the complement of each
     - a data line stuck at either level and any two data lines shorted,
       because every line has its own code
   * - address lines and banks
     - word address 0, each of the 24 word addresses 2\ :sup:`k`, and
       0x600, each with its own value
     - an address or bank line stuck or shorted to another, which makes two
       of these words share one location
   * - every bank
     - included above: word address bits 10 and 9 give the bank (with bits
       23 and 22 folded in), so 0, 0x200, 0x400 and 0x600 reach banks 0
       to 3
     - a bank that does not answer

A word address is the byte address divided by eight. Bits 8 to 0 are the
column, bits 10 and 9 select the bank and bits 23 to 11 the row, so the
walking address covers every column and row address line (A0 to A12) and
both bank lines. The test takes 38 words and about 380 register accesses.

Memory test
-----------

``memtest`` enters maintenance, runs the full pattern set once at the
setting in use, and leaves maintenance, with the waits of the scan. It does
not move the knob.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Words
   * - data lines
     - walking one and walking zero over all 64 bits, 128 words
   * - address lines
     - word address 0 and every 2\ :sup:`k` (walking one), then word
       address 0xFF_FFFF and every 0xFF_FFFF with bit k cleared (walking
       zero), each with its own value, 50 words
   * - banks and row edges
     - every bank at rows 0 and 8,191 and columns 0 and 511, 16 words
   * - block
     - ``--words`` (4,096) consecutive words from word address 0x10_0000
       with a pseudo-random value each, then the same words with the
       complements

The groups run in turn in the same way. The test passes when every word
reads back as written. It prints the count
of words and of mismatches, the first mismatches with their address, and
the data lines and chips (16 data lines each) that ever read wrong.

Trace offload
-------------

``trace-offload`` reads the capture state, works out which records the ring
still holds, offloads them oldest first and writes each record with its
label to ``--output FILE`` (the standard output by default).

The state comes from the trace registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Use
   * - ``CONTROL``
     - 0x2000
     - bit 0 armed, bit 1 triggered, bit 2 done, bit 3 ``BROKEN``, bit 5
       ``WRAPPED`` (more than 8,388,608 records issued since the arm)
   * - ``PRE_COUNT``, ``POST_COUNT``
     - 0x200C, 0x2010
     - records asked for before and after the trigger
   * - ``ISSUED``
     - 0x2014
     - ring position of the next record to issue
   * - ``TRIGGER_INDEX``
     - 0x2018
     - ring position of the trigger record
   * - ``START_INDEX``
     - 0x201C
     - ring position of the capture start as the trace unit reports it
   * - ``WRITTEN``
     - 0x2020
     - ring position below which the records are in the SDRAM

Positions are counted modulo the ring of R = 8,388,608 records. A capture is
finished when it is done or stopped (bit 2 set or bit 0 clear). The tool
waits until ``WRITTEN`` equals ``ISSUED`` for a finished capture. The end
position E is ``WRITTEN``, and the number A of records that can be
offloaded, counted back from E, is:

.. list-table::
   :header-rows: 1

   * - Capture
     - Records held (A)
   * - finished, not wrapped
     - E
   * - finished, wrapped
     - R, the last R records of the capture
   * - still armed
     - E, only the current lap below ``WRITTEN``, because the bridge returns
       the earlier lap as zero words while the writer can overtake the offload,
       and none while a wrapped capture's ``WRITTEN`` is still above
       ``ISSUED``

Counted back from the newest record at E - 1 (distance 0), the trigger is at
distance t = ``ISSUED`` - 1 - ``TRIGGER_INDEX`` - (``ISSUED`` - ``WRITTEN``),
each difference taken modulo R. t is negative while the trigger is issued
but not yet written. Every record at distance b below A gets one label:

.. list-table::
   :header-rows: 1

   * - Distance b
     - Label
   * - b < t
     - ``post-trigger``
   * - b = t
     - ``trigger``
   * - t < b ≤ t + ``PRE_COUNT``
     - ``pre-trigger``
   * - b > t + ``PRE_COUNT``
     - outside the capture, not offloaded
   * - any, capture without a trigger
     - ``untriggered``

A triggered capture that ends with exactly R records reads ``ISSUED``,
``WRITTEN`` and ``WRAPPED`` as 0. The ring holds all of it, but the bridge
returns none of it, so the tool reports the case and exits with code 1
without offloading.

The tool offloads the records from distance min(A - 1, t + ``PRE_COUNT``)
down to 0, so a pre-trigger label is given only to a record that the ring
still holds and that precedes the trigger. With ``PRE_COUNT`` 6,000,000 and
``POST_COUNT`` 4,000,000 in a wrapped ring, t is 4,000,000 and A - 1 is
8,388,607, so the tool writes 4,388,607 pre-trigger records, the trigger and
4,000,000 post-trigger records, and it reports the 1,611,393 requested
pre-trigger records that the ring no longer holds. ``START_INDEX`` is printed
and compared with the tool's own start only for a capture that has not
wrapped.

The offload commands ask for at most ``--chunk`` bursts (4,096) each, from
the burst that holds the oldest record, wrapping within the ring. Each
output line holds the label, the distance from the trigger (negative before
it), the ring position and the record's fields::

   pre-trigger -3 1048573 t 81920 source 2 code 5 data 0x0007 word 0x0000001400250007

A record word of zero is never a record, because source 0 is never used. A
zero word where a record is due is written with the label ``missing``, and
the command then exits with code 1. ``BROKEN`` set is reported, and the
records are still written.

Driving the scans from a testbench
----------------------------------

The scans and the memory test do not touch a transport. Each is a Python
generator in ``dflhost.bench`` that yields one operation at a time and
receives its result, so a cocotb test can run exactly the code that the
command line runs, with the testbench's own bridge and PHY models behind it.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Operation
     - Result sent back
     - On error
   * - ``Read(address)``
     - the 32-bit data
     - throw ``RegisterError(address, status)`` into the generator
   * - ``Write(address, value)``
     - ``None``
     - as ``Read``
   * - ``Now()``
     - the time in seconds, from the test's own clock
     -
   * - ``Pause(seconds)``
     - ``None``, after that time has passed
     -
   * - ``Send(frame)``
     - ``None``, after the frame (a ``frames.Frame``) is on its way
     -
   * - ``Receive(timeout)``
     - the next received ``frames.Frame``, or ``None`` after ``timeout``
       seconds. Frames that do not parse are dropped
     -

The generators are ``rx_scan``, ``sdram_scan`` and ``memtest``. Each takes
its settings and waits as keyword arguments with the board defaults, and a
``log`` callable for its progress lines. ``sdram_scan`` and ``memtest`` also
take ``restart_pause`` (0), a ``Pause`` ahead of each wait for the start
sequence, for a transport that should not poll the registers back to back.
Each generator returns its result as the
generator's value: a ``ScanResult`` (the settings, the result of each, the
window and the setting chosen) or a ``MemtestResult``. ``bench.drive(gen,
execute)`` runs a generator with a plain function, and
``bench.drive_async(gen, execute)`` with a coroutine function, which is what a
cocotb test uses:

.. code-block:: python

   from dflhost import bench

   async def execute(operation):
       if isinstance(operation, bench.Read):
           status, data = await board.registers.command(0x01, operation.address)
           if status:
               raise bench.RegisterError(operation.address, status)
           return data
       ...

   result = await bench.drive_async(bench.sdram_scan(edges=(0,), phases=range(0, 32, 4),
                                                     log=dut._log.info), execute)
   assert result.window is not None

The window choice is the function ``bench.choose_window(passes, circular,
preferred)``. It takes the pass flags of the settings in scan order and
returns the widest run of passing settings, with its first and last
setting and its middle. Of the two middle settings of an even run it takes
the one nearer the preferred setting (the reset value), and the lower one
when both are as near. Of two runs of equal width it takes the one whose
middle is nearest the preferred setting, and the lower one when that ties
too. The window of the SDRAM budget on the assumed figures, phases 28 to 3
on edge 0, therefore gives phase 0, the reset value.
``at_edge`` is set when a linear run touches the first or last setting, so
that the true window may extend past the range, and the command prints a
warning. The trace labels come from ``trace.plan_offload`` and
``trace.label``, which take the register values and nothing else.

Tests
-----

``make mac-host-test`` runs the unit tests in ``host/tests``. Besides the
framing and session tests of release 1.1, they run the identification
refusal, the clock source and the time-outs, the bridge commands and the
resynchronization, the window choice (a window at the edge of the range, two
windows, no window, a run that wraps) and the scans and the memory test
against a fake device behind the bridge transport, and the labeling of a
wrapped capture with ``PRE_COUNT`` plus ``POST_COUNT`` above the ring. On
commit ``c5812e0`` all 100 tests passed. Each of six faults planted by hand
in a copy of the tool made its tests fail: no framing version check (3
tests), pre-trigger records not limited to what the ring holds (5), no
circular run of phases (2), the simulated clock ignored (5), no wait for the
start sequence after a phase write (8) and no repeat of a setting whose
test met a restart (1).

The fake device is the tool's own reading of the specifications, so these
tests show that the tool follows that reading, not that the design does.
The top-level tests that drive the scans against the design are described in
the Top-Level Testbench document. ``rx-scan`` on the command line needs a raw
socket and is not run by the unit tests. Every command of the tool but
``split`` and ``parse`` has been run against the Verilator top level through
a TAP device, with shortened scans (Bench Bring-Up, What was run).
