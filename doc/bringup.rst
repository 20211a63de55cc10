Bench Bring-Up
==============

This guide takes you from a configured FPGA to a checked stream and an
offloaded trace on the bench. The bench has the prototype board with its
PHY cabled to a gigabit port of the bench computer, the USB FIFO bridge
connected to the same computer, and a JTAG cable. Every command of the host
tool is described in the Host Tool guide, and you run it from the repository
as ``PYTHONPATH=host python3 -m dflhost``, written ``dflhost`` below. The
examples use ``eth1`` for the bench computer's port and ``/dev/ft60x0`` for
the bridge's character device, so put your own names in their place.

No command of this guide has been run on a board. Every command marked
*(simulation)* has been run against the Verilator top level through a TAP
device and the bridge socket, with ``--sim-clock`` and shorter scans (see
What was run at the end). The commands that no test has run are listed at
the end.

Loading the image
-----------------

Build the bitstream of the committed seed, then load it into the FPGA's
configuration SRAM over JTAG:

.. code-block:: text

   make bitstream
   openFPGALoader --cable <cable> build/flow/dfl_top.bit

``make bitstream`` stops before it packs if the routed design misses timing.
Write the SPI flash instead by adding ``-f`` to ``openFPGALoader``. ``make
bitstream`` ran in the release 1.4 run and packed the image. The loader has
never been run, because no board was at hand.

LEDs
----

After configuration the LEDs show the clocks and resets (Clock and Reset
Plan, Board outputs):

.. list-table::
   :header-rows: 1

   * - LED
     - Lit when
     - If it stays dark
   * - ``led[0]``
     - the PLL is locked
     - check the 25 MHz oscillator and the reset pin. Nothing else can run.
   * - ``led[1]``
     - the PHY's receive clock has run for 1 ms
     - check the cable and the PHY's link LED. The MAC aborts streams with
       code 7 or 8 until it is lit.
   * - ``led[2]``
     - the bridge clock has run for 1 ms
     - check the USB cable and the bridge chip's driver. The host tool
       cannot reach the registers.
   * - ``led[3]``
     - ``core`` is out of reset
     - ``led[0]`` must be lit first
   * - ``led[4]``
     - ``rx`` is out of reset
     - ``led[1]`` must be lit first
   * - ``led[5]``
     - blinks at 1 Hz
     - the ``ref`` domain is not running

If ``led[2]`` is lit, the bridge answers even while every other domain is
in reset, so you can read the clock and reset state at once:

.. code-block:: text

   dflhost read --bridge /dev/ft60x0 0x014 0x018 0x01C 0x020

*(simulation)*

``RESET_STATUS`` (0x014) must read 0 once every domain is up, and
``CLOCK_STATUS`` (0x018) must read 0x7 (PLL locked, receive clock running
and stable). ``RX_CLOCK_LOSSES`` (0x01C) and ``PLL_LOCK_LOSSES`` (0x020)
count the losses since the last ``usb`` reset.

Identification
--------------

Check that the image is the one you built:

.. code-block:: text

   dflhost identify --bridge /dev/ft60x0

*(simulation)*

The tool prints the release and the source hash, for example
``identify: image release 1.4, framing version 1, source hash 0xcbd80593``
(the image of commit ``4a5ff50``). The hash is the low 32 bits of the
SHA-256 of the RTL and constraint sources, and it must equal what
``python3 flow/source_hash.py`` prints in the checkout that you built from.
An image of another framing version is refused with exit code 3, and every
later command refuses it in the same way.

Receive delay
-------------

The RGMII receive capture rests on an assumed clock insertion delay, so
find its window on your board before you send streams:

.. code-block:: text

   dflhost rx-scan --bridge /dev/ft60x0 --interface eth1

*(simulation)*

The scan steps ``RX_DELAY`` over its 128 taps, sends 16 abort requests at
each and counts the status frames that answer them and the receive FCS
errors. It prints one line per tap and sets the middle of the widest run of
taps where every probe was answered without an FCS error. On the assumed
board figures the budget passes 38 to 44 taps (External Interface Timing,
Knob settings), around the reset value 42. A warning that the window reaches the
end of the range means that the true window may lie partly outside the
delay's reach. No passing tap leaves the delay where it was and exits with
code 1. Then check the cable, the PHY's RGMII-ID mode and its speed.

Every probe aborts the stream with code 11, so run the scan before streams.

SDRAM phase and memory test
---------------------------

The SDRAM read capture and command timing rest on assumed board figures as
well. Scan the SDRAM clock phase and the capture edge, then run the full
memory test at the setting that the scan chose:

.. code-block:: text

   dflhost sdram-scan --bridge /dev/ft60x0
   dflhost memtest --bridge /dev/ft60x0

*(simulation)*

Both run in maintenance mode, which declares the SDRAM contents lost. Open
streams abort with code 14 and a trace capture is marked broken, so offload
a capture that you need first. Send no input while maintenance is on. Input
frames are dropped and counted in ``DROPS`` until the leave has finished,
whatever the credit of the entry's status frame. The scan tests each of the 32 phases on both
capture edges with the short pattern test, sets the middle of the widest
passing run and leaves maintenance. On the assumed board figures the budget
passes phases 28 to 3 on edge 0, around the reset value, phase 0. The memory test prints a summary such as
``memtest: 8386 words, 0 mismatches, pass``. A mismatch names the data lines
and the chips (0 to 3, 16 data lines each) that read wrong. A single line
points to the board or a solder joint, and every line of one or two chips to
their supply or their SDRAM clock output.

First stream
------------

Compress a file and check every block against its input:

.. code-block:: text

   dflhost run eth1 FILE --bridge /dev/ft60x0

*(simulation)*

The tool splits the file into blocks of 64 KiB, sends them against credit,
inflates every compressed block it gets back with Python's ``zlib`` (raw
Deflate) and compares it with the block that it sent. It prints
``run: N blocks returned, 0 differ`` and exits with 0 when every block came
back equal. The stream recovers from aborts by itself, as the table of
status codes below describes, so an abort during a run is no failure unless
a block is missing at the end.

Trace capture
-------------

Arm a capture, run traffic, and offload the records with their labels:

.. code-block:: text

   dflhost trace-arm --bridge /dev/ft60x0 --value 0x210000 --mask 0xFF0000 --pre 1000 --post 100000
   dflhost run eth1 FILE
   dflhost trace-offload --bridge /dev/ft60x0 --output capture.txt

*(simulation)*

The example triggers on the first MAC event of code 1 (a stream abort) and
keeps 1,000 records before it and 100,000 after. Each line of the output
names the record's label (``pre-trigger``, ``trigger`` or ``post-trigger``),
its distance from the trigger, its ring position and its fields. A capture
left armed for more than 0.67 s at the full record rate wraps the ring. The
tool then works out which records the ring still holds, and it reports the
requested pre-trigger records that were overwritten instead of labelling
later records as pre-trigger. ``BROKEN`` set means that an SDRAM contents
loss or a ``mem`` reset lost records of the capture.

Status codes
------------

The prototype reports an abort of the input stream with a status frame and
in the receive ``ABORT`` register (0x5018, bits 7 to 0 the last code, bits
15 to 8 the count). The host tool's session restarts the stream from the
block after the last committed one by itself, and sends the blocks that
need it again, so the action below is only what you do when a code keeps
coming back.

.. list-table:: Abort codes
   :header-rows: 1
   :widths: 8 30 62

   * - Code
     - Cause
     - Host action
   * - 1
     - bad FCS
     - Run ``rx-scan``. Check the cable and the PHY's receive mode.
   * - 2
     - truncated frame (RX_ER, short, or longer than 1,522 bytes)
     - As for code 1. Check that no jumbo frames reach the port.
   * - 3
     - sequence gap
     - A frame was lost between the host and the MAC. Check the bench
       computer's receive and transmit drop counters (``ip -s link``).
   * - 4
     - frame without credit
     - The host sent beyond its credit. The host tool never does, so check
       for a second program that sends on the port.
   * - 5
     - block number, offset or length out of order
     - As for code 4.
   * - 6
     - partial block without a frame for 100 ms
     - The sender paused in mid-block. Keep the bench computer from
       stalling the sender.
   * - 7
     - link down
     - Check the cable and the PHY. Output resumes from the oldest
       unacknowledged block when the link returns.
   * - 8
     - receive reset (receive clock lost or ``rx`` reset)
     - Check ``led[1]`` and ``RX_CLOCK_LOSSES``.
   * - 9
     - input ring write port down (``mem`` reset)
     - None. The contents are kept. Read ``RESET_STATUS`` if it repeats.
   * - 10
     - frame buffer overrun
     - The SDRAM held the input ring port for more than about 20 us. Run
       ``memtest``, and offload trace captures while no stream runs.
   * - 11
     - abort requested by the host
     - None. The session asks for it when its sent blocks stay uncommitted
       for 0.2 s with nothing left to send, and ``rx-scan`` asks for it on
       purpose.
   * - 12
     - bad input record
     - The SDRAM returned a damaged descriptor. Run ``sdram-scan`` and
       ``memtest``.
   * - 13
     - bad output slot
     - As for code 12. The session sends the block again and skips the slot.
   * - 14
     - SDRAM contents lost
     - Expected after maintenance (``sdram-scan``, ``memtest``). Otherwise
       the PLL lost lock for 40 us or more, so check ``led[0]`` and
       ``PLL_LOCK_LOSSES``. The session sends every lost block again. The
       run record "Host Tool over a Virtual Network Device" saw one such
       frame with no stream open when the SDRAM power-up ended, which
       needs no action.

A register access or offload through the bridge answers a status in its
reply header:

.. list-table:: Bridge status codes
   :header-rows: 1
   :widths: 8 32 60

   * - Code
     - Meaning
     - Host action
   * - 0x00
     - done
     - none
   * - 0x01
     - the address is not decoded, or the write was refused
     - Check the address. ``SDRAM_PHASE`` refuses writes outside
       maintenance, and the SDRAM access registers refuse them while an
       access is busy.
   * - 0x02
     - the target domain is in reset
     - Wait until ``RESET_STATUS`` clears and repeat the access.
   * - 0x03
     - the target domain's clock has stopped
     - Read ``CLOCK_STATUS``. A stopped ``rx`` clock means the PHY, a stopped
       ``core``, ``mem`` or ``tx`` clock the PLL.
   * - 0x04
     - no response within 1,024 ``usb`` cycles
     - Repeat the access. ``TIMEOUTS`` (0x024) counts these. If the target
       stays silent, reset its domain through ``RESET_CONTROL``, for example
       ``dflhost write --bridge /dev/ft60x0 0x010 0x1`` for ``core``
       *(simulation)*.
   * - 0x05
     - unknown opcode
     - The host lost its place in the word stream. The host tool finds it
       again with echo commands and ends the command with exit code 4, so
       run the command again.
   * - 0x06
     - offload range outside the trace ring
     - A host error. ``trace-offload`` never asks for one.
   * - 0x07
     - the memory reset during an offload, or was in reset at its start
     - Wait until ``RESET_STATUS`` shows ``mem`` out of reset and offload
       again. Check ``BROKEN`` in the trace ``CONTROL``.

What was run
------------

Every ``dflhost`` command of this guide ran in one sequence on commit
``3f81b86`` against the line-rate top level in Verilator, through the TAP
device and bridge socket of ``tb/tap/tap_main.cpp`` in a network namespace,
with ``--sim-clock`` and ``--reply-timeout 0.001``. The harness was built
without the source hash, so the image reported 0x00000000. Each command
exited with 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command, with the options of the run
     - Simulated
     - Result
   * - ``identify``
     - 0.15 ms
     - release 1.2, framing version 1
   * - ``read 0x014 0x018 0x01C 0x020 0x6000 0x6004 0x6008``
     - 0.09 ms
     - 0, 0x7, 0, 0, 0x002A_002A, 0, 0x2 (the SDRAM power-up still running)
   * - ``rx-scan --first 38 --last 46 --step 2 --frames 2 --settle 0.00002
       --answer-wait 0.0002``
     - 0.20 ms
     - every tap passed (the harness has no pin delays), window 38 to 46,
       set 42, with the warning that the window reaches the range's end
   * - ``sdram-scan --edges 0 --phases 0,8,16,24``
     - 1.77 ms
     - phase 0 passed and 8, 16 and 24 failed, as the budget's window of
       28 to 3 says, set phase 0
   * - ``memtest --words 16``
     - 1.23 ms
     - 226 words, 0 mismatches
   * - ``trace-arm --value 0x250000 --mask 0xFF0000 --pre 20 --post 20``
     - 0.07 ms
     - ``CONTROL`` 0x1
   * - ``run dfltap0 tests/cases/ci_text_100.bin --block 4096 --timeout 0.004``
     - 0.56 ms
     - 1 block returned, 0 differ, after the scans had moved the stream
   * - ``trace-offload``
     - 0.08 ms
     - done capture, 20 pre-trigger records, the trigger (the input frame
       of block 0) and 20 post-trigger records, none missing
   * - ``write 0x010 0x1``, then ``read 0x014 0x2000``
     - 0.16 ms
     - status 0x00, then ``RESET_STATUS`` 0 and trace ``CONTROL`` 0 after
       the ``core`` reset

In that run the harness's SDRAM model reported CKE low at every clock, a
fault of the board model that ``225a87e`` mended. ``make host-tap`` then
passed all ten of its steps on that commit and again in the release 1.2,
1.3 and 1.4 runs:
``identify``, ``read`` until the SDRAM runs, ``trace-arm``, ``run`` of the
seven rate corpus files (28 blocks checked against the model and zlib),
``trace-offload`` and a second ``run`` (run record "Host Tool over a
Virtual Network Device"). None of these runs wrapped the trace ring, scanned the
whole range of either knob, or ran the memory test with its default block
of 4,096 words.

The top-level tests drive the scan generators of ``dflhost.bench`` through
the testbench's own models, with a board whose window lies away from the
reset value (Top-Level Testbench). ``rx_scan_moved_window`` showed the reset
tap failing and found the moved window, and ``rx_delay_survives_resets``
kept the scanned tap through a link loss, an ``rx`` reset, a ``mem`` reset
and a lock loss. ``sdram_scan_moved_window``
showed the reset setting failing on a board whose round trip is 4.0 ns
longer than assumed, found phase 8 on edge 1 in maintenance, and kept it
through a ``mem`` reset and a lock loss (passed on ``9444d1d``). To keep the tests short the receive scan
steps 4 taps and the SDRAM scan 8 phases.

Commands that no test has run:

- ``openFPGALoader --cable <cable> build/flow/dfl_top.bit``
- ``dflhost rx-scan`` and ``dflhost sdram-scan`` over their whole ranges
  with the board defaults
- ``dflhost memtest`` with its default block of 4,096 words
