Host Tool over a Virtual Network Device
=======================================

This run takes the host tool through the path that a bench user takes first,
against the whole top level in Verilator: identification over the bridge, a
stream over a raw socket, and a trace offload. It answers finding B6 of the
design review, in which the tool's wall-clock timers aborted the tool's own
stream long before one block had crossed the simulated wire.

Harness
-------

``tb/tap/tap_main.cpp`` drives the line-rate top level ``tb/rate/rate_top.v``
with the clocks, reset and SDRAM model of the line-rate runs, and connects
its two host interfaces to the operating system.

.. list-table::
   :header-rows: 1

   * - Interface
     - Connected to
   * - RGMII receive and transmit
     - a TAP device (``IFF_TAP | IFF_NO_PI``). Each frame read from the device
       is padded to 60 bytes and sent with preamble, SFD and FCS after a
       12-byte gap. Each frame from the design has its preamble checked and
       its FCS checked and removed before it is written to the device, and a
       bad one fails the run.
   * - USB FIFO bridge
     - a Unix-domain stream socket that carries the bridge chip's 32-bit
       words little-endian, one client at a time
   * - simulated time
     - an 8-byte file of simulated picoseconds, little-endian, rewritten in
       place every 100 ns of simulated time
   * - frame capture
     - a pcap file with nanosecond time stamps of simulated time, both
       directions

The harness runs until it receives SIGINT or SIGTERM, or until its standard
input ends. ``tb/tap/run.py`` makes a user and network namespace with
``unshare --user --map-root-user --net``, creates ``dfltap0`` there, starts the
harness and runs each step as a separate ``python3 -m dflhost`` command with
``--sim-clock``. It checks every output block that the design put on the
wire against the stream of ``dflc compress`` and against zlib, from the pcap
file and apart from the tool's own zlib check, and it fails the run if a
byte flipped in one model stream is not caught. Run it with::

    make host-tap

Results
-------

Run on commit ``3427986`` (the merge of the host tool, the knobs, the trace
and the MAC changes of release 1.2) on a machine shared with seven other
jobs. The build took about 1.5 minutes and the run 397 s of wall time for
25.45 ms of simulated time (15.6 s per simulated ms), so ``make host-tap``
stays under 8 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Simulated ms
     - Wall s
     - Result
   * - ``identify``
     - 0.035
     - 0
     - passed: image release 1.2, framing version 1, source hash 0x1c76e9d0,
       equal to ``flow/source_hash.py``
   * - arm a capture of 1,024 records (trigger mask 0)
     - 0.199
     - 2
     - passed: SDRAM up at 230.7 us, ``CONTROL`` 0x3
   * - ``run`` of the seven files of the rate corpus in 64 KiB blocks
     - 18.02
     - 285
     - passed: 28 blocks returned, 0 differ
   * - model and zlib check of the wire
     -
     -
     - passed: 28 of 28 blocks, planted fault caught
   * - no abort up to the end of the stream
     -
     -
     - FAILED: status frame with code 14 at 225.1 us
   * - ``trace-offload``
     - 0.081
     - 1
     - passed: 1 trigger and 1,023 post-trigger records at consecutive ring
       positions, ``CONTROL`` 0x7 (done), none missing
   * - second ``run`` of ``rate_text.bin`` as a new session
     - 7.12
     - 99
     - passed: 4 blocks returned, after one abort with code 3
   * - harness
     -
     -
     - FAILED: the SDRAM model reported CKE low at every clock from 12.6 us

The kernel sent 12 IPv6 frames into the design through the TAP device. No
abort followed any of them. The harness read up to 1,259 frames ahead of
the wire, because the tool sends against the whole credit at once.

Before and after
----------------

Both rows below ran on the release 1.1 RTL of commit ``cc35e4e``.

.. list-table::
   :header-rows: 1

   * - Host tool timers
     - Simulated ms
     - Result of ``run`` on ``rate_zero.bin``
   * - wall clock (release 1.1 tool, commit ``cc35e4e``)
     - 1.1
     - ``TimeoutError: 4 blocks outstanding`` after the 10 s run limit, with 42
       abort requests sent, about one per 0.2 s of wall time
   * - ``--sim-clock`` (release 1.2 tool of commit ``673ab79``)
     - 4.3
     - 4 blocks returned, 0 differ

Failures
--------

The SDRAM model reports CKE low or unknown at every SDRAM clock, 3,179,962
times in this run, while the data path works. In the board model of
``tb/models/sdram_model.v`` the delayed copy ``chip_cke`` is a variable
initialized to 0 and updated only by ``always @(cke)``. Under Verilator
``cke`` is 1 from time 0 and never changes, and the one update scheduled at
time 0 never lands: a probe in a scratch copy of the model shows ``cke`` 1
and ``chip_cke`` 0 at 5 ns and at 12.7 us. The line-rate runs build the same
model with the same Verilator options.

The design sends a status frame with code 14 (SDRAM contents lost) and
stream 1 at 225.1 us, when the SDRAM power-up sequence ends, with no stream
open. The MAC specification says that the power-up after a ring reset is not
a loss. The same harness on the release 1.1 RTL (commit ``cc35e4e``) sent
only the status frame of the link coming up, with code 0.

The second session passes only by chance. A new ``HostSession`` starts at
stream 0, sequence 0 and block 0. On the release 1.1 RTL the device's stream
was still 0 with block 3 committed, so the first input frame caused a
sequence-gap abort (code 3), and the restart then wanted block 4, which the
new session does not have. No frame was sent again and ``run`` ended at its
run limit with 4 blocks outstanding (tool of commit ``673ab79``, 6 ms
limit). On the release 1.2 RTL the spurious code 14 above makes the session
resubmit its blocks under the numbers 28 to 31, which the device then
expects.

What was not checked
--------------------

The run is sized to stay near 10 minutes, so it leaves out the held-dispatch
and credit-exhaustion runs, block sizes other than 64 KiB, the worst-case
literal data, link loss, domain resets and clock loss, which the line-rate
and top-level runs cover without the tool. The receive scan, the SDRAM scan
and the memory test were not run through the harness. The capture was not
wrapped and had no pre-trigger records, so the tool's labeling across laps
was not exercised. The RGMII and bridge pins carry zero-delay data, so no
pin timing is checked, and the bridge chip never withholds words (TXE_N is
raised only when 1 MiB waits for the socket). The SDRAM model's CKE check
was wrong throughout, so CKE was not checked. The namespace was made as
root. As an ordinary user on this machine ``ip tuntap add`` fails with
``open: Permission denied`` because ``/dev/net/tun`` is ``crw-------``, and the
runner then fails with that reason.
