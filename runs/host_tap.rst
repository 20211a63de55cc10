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
its two host interfaces to the operating system. It is built with the
Verilator options of the line-rate runs, ``--x-initial-edge`` (see below)
and the source hash of ``flow/source_hash.py`` as ``DFL_SOURCE_HASH``.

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
input ends, and fails when it reaches ``--limit-ms`` of simulated time.
``tb/tap/run.py`` makes a user and network namespace with
``unshare --user --map-root-user --net``, creates ``dfltap0`` there, starts the
harness and runs each step as a separate ``python3 -m dflhost`` command with
``--sim-clock``, in the order of the bring-up guide. It arms the capture
only once ``RESET_STATUS`` is clear and the SDRAM runs, because an arm before
the SDRAM has started leaves ``BROKEN`` set. It checks every output block that the design put on the
wire against the stream of ``dflc compress`` and against zlib, from the pcap
file and apart from the tool's own zlib check, and it fails the run if a
byte flipped in one model stream is not caught. Run it with::

    make host-tap

Results
-------

Run on commit ``f2a7655`` (release 1.2 with the host tool, the knobs, the
trace and the MAC changes merged) on a machine shared with seven other jobs.
The build took about 60 s and the run 309 s of wall time for 25.44 ms of
simulated time (12.1 s per simulated ms), so ``make host-tap`` took
6.2 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Simulated ms
     - Wall s
     - Result
   * - ``identify``
     - 0.035
     - 0
     - passed: image release 1.2, framing version 1, source hash 0xd0bd7b21,
       equal to ``flow/source_hash.py``
   * - ``read`` of ``RESET_STATUS`` and the SDRAM ``STATUS`` until both are up
     - 0.214
     - 3
     - passed: SDRAM running at 248.9 us
   * - ``trace-arm`` with trigger mask 0, ``PRE_COUNT`` 0, ``POST_COUNT`` 1,023
     - 0.024
     - 0
     - passed: ``CONTROL`` 0x3
   * - ``run`` of the seven files of the rate corpus in 64 KiB blocks
     - 17.99
     - 222
     - passed: 28 blocks returned, 0 differ
   * - model and zlib check of the wire
     -
     -
     - passed: 28 of 28 blocks, planted fault caught
   * - no abort up to the end of the stream
     -
     -
     - passed
   * - ``trace-offload``
     - 0.085
     - 1
     - passed: 1 trigger and 1,023 post-trigger records at consecutive ring
       positions, ``CONTROL`` 0x7 (done), none missing
   * - second ``run`` of ``rate_text.bin`` as a new session
     - 7.09
     - 75
     - passed: 4 blocks returned, 0 differ, after one abort with code 3
   * - harness
     -
     -
     - FAILED: the SDRAM model reported CKE low at every clock from 12.6 us

The kernel sent 12 IPv6 frames into the design through the TAP device. No
abort followed any of them. The harness read up to 1,259 frames ahead of
the wire, because the tool sends against the whole credit at once.

Before and after
----------------

The first two rows ran on the release 1.1 RTL of commit ``cc35e4e``, the
last two on the merged release 1.2 RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Simulated ms
     - Result
   * - release 1.1 tool, timers on the wall clock, ``rate_zero.bin``
     - 1.1
     - ``TimeoutError: 4 blocks outstanding`` after the 10 s run limit, with 42
       abort requests sent, about one per 0.2 s of wall time
   * - release 1.2 tool (commit ``673ab79``) with ``--sim-clock``,
       ``rate_zero.bin``
     - 4.3
     - 4 blocks returned, 0 differ
   * - model built without ``--x-initial-edge`` (commit ``3427986``)
     - 25.45
     - status frame with code 14 at 225.1 us, stream 1, no stream open
   * - model built with ``--x-initial-edge`` (commit ``ae978e1``)
     - 26.36
     - no status frame with an abort code

The code 14 came from the simulator, not from the design. ``ring_rst_n``
starts low from its initial value and rises at 12.3 us, before
``clk_mem125`` starts, so the asynchronous reset of the MAC's
``cold_taken_tx`` saw neither an edge of the reset nor a clock edge and kept
its initial value 0. The power-up level of ``sdram_cold`` then counted as a
loss (``loss_count`` 1 at 23.08 us in a probe build). A device holds such a
flop at its reset value for as long as the reset is low.
``--x-initial-edge`` lets the initial values raise edge events as an
event-driven simulator does, and the probe then shows ``cold_taken_tx`` 1 at
time 0 and no loss. The line-rate runs build the model without that option.
The MAC has since armed its loss detection only after ``tx`` has seen
``sdram_cold`` low (commit ``d7fc028``), which commit ``f2a7655`` contains, so
the option no longer decides this case.

Failures
--------

The SDRAM model reports CKE low or unknown at every SDRAM clock, 3,178,740
times in this run, while the data path works. In the board model of
``tb/models/sdram_model.v`` the delayed copy ``chip_cke`` is a variable
initialized to 0 and updated only by ``always @(cke)``. The design's CKE is
1 from time 0 and never changes, and under Verilator that block never runs.
A 30-line reproduction gives the delayed copy 0 at 10 ns with a constant
delay as well, with or without ``--x-initial-edge``, and a block that
assigns once before it first waits on ``cke`` gives 1.

A second session on the same device used to fail. A new ``HostSession``
started at stream 0, sequence 0 and block 0, the device's stream still held
block 27 as committed, and the restart after the resulting sequence-gap
abort wanted block 28, which the session did not hold. ``run`` then ended at
its run limit with 4 blocks outstanding (commit ``ae978e1``, 8 ms limit). The
tool now takes the stream and block numbers of the first credit frame before
it sends. Its sequence still starts at 0, so every new session costs one
abort with code 3 (at 19,026.6 us here) before its blocks are taken.

The board model now copies the first CKE level to the chips as well
(``225a87e``), and the line-rate top's own copy of it was removed. On that
commit ``make host-tap`` passed all ten steps, with no SDRAM model error:

.. code-block:: text

   tap: 25.441 ms simulated, 28 blocks checked against the model and zlib, 252 s of wall time (9.9 s per simulated ms)
   10 passed, 0 failed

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
raised only when 1 MiB waits for the socket). In the runs before ``225a87e`` the
SDRAM model's CKE check was wrong throughout, so CKE was not checked. These runs were made by
root. As an ordinary user on this machine ``ip tuntap add`` fails with
``open: Permission denied`` because ``/dev/net/tun`` is ``crw-------``, and the
runner then fails with that reason.
