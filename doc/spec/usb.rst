USB Bridge and Register-Bus Host
================================

The host reaches the prototype through a 32-bit synchronous FIFO bridge chip
of the FT601 class, run in 245 mode at 100 MHz. The chip drives the clock, and
everything on the FPGA side of the bridge runs in the ``usb`` domain on that
clock. The host sends commands as 32-bit words and gets one reply for each
command, in order. A command reads or writes one register, or reads a range of
the trace ring out of the SDRAM.

Three blocks make up the bridge, and ``dfl_usb`` joins them:

- ``dfl_usb_pins`` holds every bridge pin register in its I/O cell, with a
  DELAYG ahead of each data input register.
- ``dfl_usb_fifo`` runs the bus protocol and turns it into a stream of words
  in each direction, with a 16-word receive FIFO.
- ``dfl_usb_command`` decodes commands, drives the register bus through
  ``dfl_regbus_host`` and runs trace offloads on the offload spool port.

After packing, the bridge and host port take 771 LUTs, 466 flip-flops and no
EBR, against a budget of 2,500 LUTs and 4 EBRs.

Bus protocol
------------

The chip hands a word to the FPGA at every rising edge of CLK at which OE_N,
RD_N and RXF_N are all low, and takes a word from the FPGA at every rising edge
at which WR_N and TXE_N are both low. OE_N turns the chip's data drivers on
without the clock. The bridge follows these rules:

- Reads start when RXF_N is low and at least four places of the receive FIFO
  are free. OE_N goes low one cycle before RD_N, and the bridge releases the
  bus one cycle before OE_N goes low.
- Each received word is qualified by the RD_N, OE_N and RXF_N values at the
  edge that captured it. Four free places cover the three words that can still
  arrive after RD_N is raised.
- A word is offered with WR_N low for one cycle, followed by one cycle with
  WR_N high. The answer (TXE_N at the edge that took or refused the word) is
  known only after the next word would already have been loaded into the
  output register, so the bridge waits for it and offers a refused word again.
  Writes therefore run at one word every two cycles (200 MB/s).
- Reads take priority at each word boundary, so a long offload never holds up
  a command.
- A word whose byte enables are not all set is dropped and counted, because
  every command and reply is made of whole words.

While ``usb`` is parked or in reset, WR_N, RD_N and OE_N are high and the bus
is released. The pin registers are reset synchronously by the park signal, one
cycle before the logic behind them.

Commands and replies
--------------------

The first word of each command holds the opcode in bits 31 to 24, a tag of the
host's choice in bits 23 to 16 and a 16-bit field in bits 15 to 0. The reply
header holds the opcode with bit 7 set, the same tag, and a status in bits 15
to 8. Every reply has exactly the number of words in the table, whatever its
status, so the host never loses its place.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words sent
     - Reply
   * - 0x00
     - echo
     - header (field is any value)
     - header 0x80, then the field in bits 15 to 0
   * - 0x01
     - register read
     - header (field is the byte address)
     - header 0x81, then the read data
   * - 0x02
     - register write
     - header (field is the byte address), then the data
     - header 0x82, then zero
   * - 0x03
     - trace offload
     - header (field is the number of 64-byte bursts, 1 to 65,535), then the
       first burst address
     - header 0x83, the number of bursts granted, 16 words per burst (each
       64-bit record low word first), header 0x84 and the number of 64-bit
       beats read from the memory
   * - other
     - none
     - header
     - header 0xFF with status 0x05, then the opcode

An offload reads bursts from the trace ring only, burst addresses 0x10_0000 to
0x1F_FFFF (byte addresses 0x400_0000 to 0x7FF_FFFF). Trace record ``i`` is at
byte 0x400_0000 + 8i, so it is beat ``i`` mod 8 of burst 0x10_0000 + ``i`` div 8. The address wraps within
the ring. A start address outside the ring, or a count of zero, gets status
0x06 and no data words. Before the first burst the bridge reads ``CONTROL``,
``WRITTEN`` and ``ISSUED`` of the trace unit over the register bus, and sends
every beat at a ring position that the current capture does not hold as
zero words, so that no record of an earlier capture or lap, and no beat of a
burst that is still half written, reaches the host. If one of the reads
fails, the reply carries its status (0x02 to 0x04) and no data words. If the ``mem`` domain resets during an offload, the requests in flight
are lost, the remaining data words are sent as zero to keep the announced
length, and the trailer carries status 0x07 and the number of beats that
really came from the memory. The outcome of each case is listed in the
interface document (USB Bridge Interface, Trace offload outcome).

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the target does not decode the address, or no target exists there
   * - 0x02
     - the target domain is in reset
   * - 0x03
     - the target domain's clock has stopped
   * - 0x04
     - no response within 1,024 ``usb`` cycles
   * - 0x05
     - unknown opcode
   * - 0x06
     - offload range outside the trace ring, or a count of zero
   * - 0x07
     - the memory reset during an offload, or was in reset at its start

For status 0x01 to 0x04 from the register bus, the second word of a read or
write reply is 0xDEAD_0000 plus the target number. A local access answered
with status 0x01 returns 0.

A host that has lost its place, for example after sending a write header
without its data word, sends echo commands with a fresh tag until the reply to
one of them comes back with that tag and field.

Register-bus host port
----------------------

``dfl_regbus_host`` serves addresses 0x0000 to 0x0FFF itself and passes every
other access through one ``dfl_cdc_handshake`` per target. Before a request is
passed on, the host port checks the synchronized status of the target domain:
a stopped clock gives status 0x03 and a domain in reset gives status 0x02 at
once. A crossing that goes down while a request is outstanding gives status
0x02, and a target that does not answer gives status 0x04 after 1,024 cycles.
The crossing then stays busy until the late answer has arrived and drops it,
so a later request to the same target waits and can never take that answer.
Only one access is outstanding at a time.

.. list-table:: Target domains
   :header-rows: 1

   * - Target
     - Addresses
     - Domain
     - Unit
   * - 1
     - 0x1000 to 0x1FFF
     - ``core``
     - engine
   * - 2
     - 0x2000 to 0x2FFF
     - ``core``
     - trace unit
   * - 3
     - 0x3000 to 0x3FFF
     - ``mem``
     - SDRAM controller
   * - 4
     - 0x4000 to 0x4FFF
     - ``tx``
     - MAC transmit
   * - 5
     - 0x5000 to 0x5FFF
     - ``rx``
     - MAC receive, link and MDIO
   * - 6
     - 0x6000 to 0x6FFF
     - ``ref``
     - run-time knobs and maintenance mode (:doc:`knobs`)

Target 6 is in ``ref``, which is reset only together with every other
domain, so the host port checks only that its crossing is up.

.. list-table:: Host port registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``IDENTITY``
     - read
     - 0x4446_4C00
   * - 0x004
     - ``VERSION``
     - read
     - bits 31 to 16 the framing version (1), bits 15 to 8 the release
       major and bits 7 to 0 the release minor number: 0x0001_0104 for
       release 1.4
   * - 0x008
     - ``SCRATCH``
     - read, write
     - any value, 0 after a ``usb`` reset
   * - 0x010
     - ``RESET_CONTROL``
     - write
     - a 1 in bit 0 to 4 starts a reset pulse of ``core``, ``mem``, ``tx``,
       ``rx`` or ``usb``; reads as 0
   * - 0x014
     - ``RESET_STATUS``
     - read
     - bits 4 to 0: the domain is held in reset or its clock has stopped
   * - 0x018
     - ``CLOCK_STATUS``
     - read
     - bit 0 PLL locked and settled, bit 1 receive clock running, bit 2
       receive clock stable for 1 ms, bits 12 to 8 clock stopped per domain
   * - 0x01C
     - ``RX_CLOCK_LOSSES``
     - read
     - receive clock losses since the last ``usb`` reset, saturating at 65,535
   * - 0x020
     - ``PLL_LOCK_LOSSES``
     - read
     - losses of PLL lock since the last ``usb`` reset, saturating
   * - 0x024
     - ``TIMEOUTS``
     - read
     - register accesses that timed out, saturating
   * - 0x028
     - ``BOARD_STATUS``
     - read
     - bit 18 the PHY interrupt pin (low active), bits 17 and 16 the bridge
       GPIO pins, bits 15 to 0 the dropped partial words
   * - 0x02C
     - ``SOURCE_HASH``
     - read
     - the low 32 bits of the source hash of the image (below)

The source hash is a SHA-256 over every file under ``rtl/`` and
``constraints/``, taken in sorted order of the paths relative to the
repository root. For each file the hash takes the path in UTF-8, one zero
byte, the length of the content as 8 bytes little-endian, and the content.
``flow/source_hash.py`` computes it and prints the low 32 bits (the last 4
bytes of the digest read as a big-endian number) in hexadecimal. ``make
synth`` and the simulation builds define ``DFL_SOURCE_HASH`` to that value,
and the parameter ``SOURCE_HASH`` of ``dfl_top`` takes it as its default (0
without the define), so a test can compare the register with the script's
output. ``make synth`` is redone when the hash changes, so a change to the
constraints alone also gives a new netlist. A change to documents,
testbenches or flow scripts changes neither the hash nor the netlist. The
host tool prints ``VERSION`` and ``SOURCE_HASH`` when it connects and refuses
an image whose framing version differs from its own.

An undecoded local address, and a write to any local register but
``SCRATCH`` and ``RESET_CONTROL``, answers status 0x01 and changes nothing. The bits of
``RESET_STATUS`` and ``CLOCK_STATUS`` pass through two-flop synchronizers, so
they follow the ``ref`` domain by three ``usb`` cycles at most. A domain also
counts as in reset in ``RESET_STATUS`` until the register crossings of its
targets are up again, which takes about 170 ns longer than the reset itself.
The first access after ``RESET_STATUS`` clears is therefore served.

Resets
------

A write to ``RESET_CONTROL`` toggles a request flip-flop per domain. The
``ref`` domain sees each toggle through a synchronizer and starts a reset pulse
of fixed length, so no reset is ever held by a register bit. The toggles have no
reset of their own, which lets a ``usb`` reset requested from the host run to
its end. The reply to a write that resets ``usb`` can be lost with the rest of
the ``usb`` state.

When ``usb`` resets, a command in flight is lost, the receive FIFO empties and
the counters return to zero. When any other domain resets, or its clock stops,
the bridge and the host port keep answering, and accesses to that domain get
status 0x02 or 0x03 until it is back. The first access after a reset ends is
served as usual once ``RESET_STATUS`` shows the domain out of reset.

What was run
------------

``make top-smoke`` runs the real top level in Verilator with the bridge model
of ``tb/models/fifo_bridge.py``, the bridge clock 0.02 % slow and the receive
clock 0.05 % slow, and the host side of the bridge refusing or withholding words
in 30 % of cycles. It checks echo, identity, version, a scratch write and
read, the reset and clock status, the engine, trace, SDRAM and MAC transmit
targets, an address the engine does not decode, an unmapped target, a core reset with an access during it and one right after
``RESET_STATUS`` clears, the receive clock
stopped for 15 us with accesses while it is stopped, a bad opcode and an
offload outside the ring. It passes. With the bridge changed to ignore TXE_N,
the same test fails. The access right after ``RESET_STATUS`` clears also
passes without the crossing term in ``RESET_STATUS``, because one status read
through the bridge takes longer than the crossings need, so the test does not
show that term to be needed.

No offload with data has been run, because the smoke test has no SDRAM model.
The top-level testbench covers the offload path.
