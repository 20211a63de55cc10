Top-Level Line-Rate Runs with Disturbances
==========================================

These runs drive the whole top level at line rate in Verilator, as in the
run record "Top-Level Line-Rate Runs", and disturb each run once in
mid-traffic: a link loss, a receive clock loss, a reset of each domain alone,
a short and a long PLL lock loss, and drifting receive and bridge clocks. A
last run fills the whole input ring under credit flow control, stops sending
and drains the spool. Every output block is compared byte for byte with the
stream of ``dflc compress``. The runs, their disturbances and what must
follow each are listed in the Top-Level Testbench document, Line-rate runs.

Harness
-------

The harness is that of the first record, with these additions.

``tb/rate/host_link.py`` runs a ``HostSession`` of the host tool in a child
process of the simulator, with its clock set to the simulated time, and the
simulator passes every frame between the session and the RGMII pins as hex
lines on a pipe. The session sends input against credit, acknowledges each
block, restarts after an abort and submits lost blocks again exactly as on
the bench. The script checks each block that the session delivers against
the model stream of the block whose data it carries. The simulator checks
each abort that the session learns of: its code, one abort per run, a
stream number that rises by one, and a status frame of the new stream with
the same code.

``tb/rate/rate_main.cpp`` starts the disturbance at the first moment 5 ms
or more after the host starts at which a frame is on the wire in each
direction. The link loss sends the in-band status with the link bit clear
(0xCC) and cuts the input frame in flight. The receive clock loss holds
``rgmii_rxc`` low from a falling edge. The resets write ``RESET_CONTROL``
and poll ``RESET_STATUS`` until the domain is out of reset. The lock losses
drive the harness input ``pll_unlock``, which ``tb/rate/rate_top.v`` now
brings out. In the drift run the receive clock's offset against the
reference swings from -100 to +100 ppm and back every 4 ms, and the bridge
clock's from +100 to -100 ppm every 6 ms, from time 0 to the end.

After the merge of main, ``tb/rate/rate_top.v`` also copies the first
level of CKE to the SDRAM chips at 1 ns, and ties the harness's new
acknowledge hook low. The board model passes CKE on only when it changes,
and the merged I/O flop model starts CKE high with no change, so without
the copy the SDRAM model saw CKE low from its first clock edge
("CKE low or unknown, power-down is not used by this design", at 12.6 us,
in both planted-fault runs of the first try).

``tb/rate/run.py --set disturb`` runs the disturbed set and ``--set drain``
the drain. Each set starts with its planted faults. Run them with::

    make top-rate-disturb
    make top-rate-drain

Results
-------

The final disturbed set ran with ``make top-rate-disturb`` on commit
``9e9a79a``, after the second merge of main, three runs at a time. The runs
took 11.6 minutes and the target about 12 minutes of wall time on the
shared machine with the planted faults, the simulator having been built
before (about 80 s). Both planted faults were caught: with a model byte
flipped the host tool's check reported "block 0 (data of block 0) differs
from the model at byte 100", and a ``reset_rx`` run told to expect code 9
reported "abort with code 8 where code 9 is expected".

All ten runs passed. Each disturbance was followed by what the table of
the test guide requires: the expected abort with its status frame and code
and no other, every submitted block back and equal to the model, and the
receive ``ABORT`` register at one abort with that code, or at none. The
SDRAM model saw no error. Times are from the host's start.

.. list-table::
   :header-rows: 1

   * - Run
     - Disturbance
     - From ms
     - To ms
     - Aborts: code, stream, last committed block, status frame ms
     - Blocks submitted (again), checked
     - Bad frames, output frames seen twice
     - Simulated ms
     - Input MB/s
     - Result
   * - ``lock_loss_long``
     - PLL lock lost for 100 us
     - 5.003
     - 5.103
     - 14, 1, 8, 5.315
     - 19 (4), 15
     - 1, 0
     - 12.85
     - 119.80
     - passed
   * - ``lock_loss_short``
     - PLL lock lost for 20 us
     - 5.003
     - 5.023
     - 9, 1, 8, 5.035
     - 20 (0), 20
     - 1, 0
     - 13.13
     - 119.73
     - passed
   * - ``link_loss``
     - link down for 100 us, input frame cut
     - 5.003
     - 5.103
     - 7, 1, 8, 5.116
     - 19 (0), 19
     - 0, 1
     - 12.65
     - 118.62
     - passed
   * - ``rx_clock_loss``
     - receive clock stopped for 50 us
     - 5.003
     - 5.053
     - 8, 1, 8, 5.086
     - 19 (0), 19
     - 0, 2
     - 12.63
     - 119.21
     - passed
   * - ``reset_rx``
     - ``rx`` reset
     - 5.003
     - 5.006 (``RESET_STATUS`` clear)
     - 8, 1, 8, 5.017
     - 20 (0), 20
     - 0, 1
     - 13.10
     - 119.73
     - passed
   * - ``reset_tx``
     - ``tx`` reset
     - 5.003
     - 5.006 (``RESET_STATUS`` clear)
     - none
     - 20 (0), 20
     - 1, 0
     - 12.99
     - 119.73
     - passed
   * - ``reset_mem``
     - ``mem`` reset
     - 5.003
     - 5.006 (``RESET_STATUS`` clear)
     - 9, 1, 8, 5.016
     - 20 (0), 20
     - 0, 1
     - 13.10
     - 119.73
     - passed
   * - ``reset_core``
     - ``core`` reset
     - 5.003
     - 5.006 (``RESET_STATUS`` clear)
     - none
     - 20 (0), 20
     - 0, 0
     - 12.99
     - 119.73
     - passed
   * - ``reset_usb``
     - ``usb`` reset
     - 5.003
     - 5.033 (``RESET_STATUS`` clear)
     - none
     - 20 (0), 20
     - 0, 0
     - 12.99
     - 119.73
     - passed
   * - ``clock_drift``
     - receive and bridge clocks swept over +/-100 ppm
     - 0
     - end
     - none
     - 20 (0), 20
     - 0, 0
     - 12.99
     - 119.73
     - passed

The lock losses each cut the output frame in flight, which the host saw as
a frame without a preamble once the lock returned. In ``lock_loss_long``
the host submitted again the 4 blocks up to block 8 whose output it had
not received, and all 15 distinct blocks came back. ``reset_tx`` cut an
output frame, and transmission restarted from the oldest unacknowledged
block. The ``usb`` reset lost the reply to its write, which the harness
sent again 30 us later, as the USB bridge specification allows. The trace
unit's ``DROPPED`` count ended between 0 and 17 (17 in ``reset_mem``, 0
after the ``core`` reset, which clears it). These runs do not offload or
check the capture.

Power-up abort after the first merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same set ran before on commit ``1406548``, after the first merge of
main, in 13.7 minutes of runs. Every run failed, each on the same single
point: before the host sent anything, the prototype sent a status frame of
stream 1 with code 14 and last committed block 0xFFFF_FFFF, 1.4 us after
the SDRAM model reported its initialization::

   sdram_model: initialized at 223699410400
   rate: abort seen at 225.106 us in a status frame: stream 0 to 1, code 14, last committed block 4294967295
   failure abort before the host started: stream 0 to 1, code 14, last committed block 4294967295

The RGMII MAC and Framing specification, SDRAM contents loss, says that the
high level of ``sdram_cold`` at the power-up after a ring reset is not a
loss, so this was a defect of that merged design, not of the harness. It
was not fixed here. The runs record such an abort and go on, so that the
disturbance after it is still judged. Apart from it, every run of
``1406548`` did what the table of the test guide requires: the expected
abort with its status frame and code and no other, every submitted block
back and equal to the model, and the receive ``ABORT`` register at two
aborts with the code of the last (one abort, code 14, in the runs that
expect none). The second merge brought the MAC change ``d7fc028``, which
arms the contents-loss detection only once ``tx`` has seen ``sdram_cold``
low, and no run of ``9e9a79a`` showed the abort. In the table below the power-up
abort is timed from the start of the simulation, and every other time from
the host's start, 229.6 us later.

.. list-table::
   :header-rows: 1

   * - Run
     - Disturbance
     - From ms
     - To ms
     - Aborts: code, stream, last committed block, status frame ms
     - Blocks submitted (again), checked
     - Bad frames, output frames seen twice
     - Simulated ms
     - Input MB/s
     - Result
   * - ``lock_loss_long``
     - PLL lock lost for 100 us
     - 5.023
     - 5.123
     - before the host started: 14, 1, 0xffffffff at 0.225; 14, 2, 8, 5.335
     - 19 (4), 15
     - 1, 0
     - 12.87
     - 119.80
     - FAILED
   * - ``lock_loss_short``
     - PLL lock lost for 20 us
     - 5.023
     - 5.043
     - before the host started: 14, 1, 0xffffffff at 0.225; 9, 2, 8, 5.055
     - 19 (0), 19
     - 1, 0
     - 12.60
     - 119.73
     - FAILED
   * - ``link_loss``
     - link down for 100 us, input frame cut
     - 5.023
     - 5.123
     - before the host started: 14, 1, 0xffffffff at 0.225; 7, 2, 8, 5.136
     - 19 (0), 19
     - 0, 0
     - 12.67
     - 118.62
     - FAILED
   * - ``rx_clock_loss``
     - receive clock stopped for 50 us
     - 5.023
     - 5.073
     - before the host started: 14, 1, 0xffffffff at 0.225; 8, 2, 8, 5.106
     - 19 (0), 19
     - 0, 2
     - 12.65
     - 119.21
     - FAILED
   * - ``reset_rx``
     - ``rx`` reset
     - 5.023
     - 5.026 (``RESET_STATUS`` clear)
     - before the host started: 14, 1, 0xffffffff at 0.225; 8, 2, 8, 5.029
     - 20 (0), 20
     - 0, 0
     - 13.13
     - 119.73
     - FAILED
   * - ``reset_tx``
     - ``tx`` reset
     - 5.023
     - 5.026 (``RESET_STATUS`` clear)
     - before the host started: 14, 1, 0xffffffff at 0.225
     - 20 (0), 20
     - 1, 0
     - 13.02
     - 119.73
     - FAILED
   * - ``reset_mem``
     - ``mem`` reset
     - 5.023
     - 5.026 (``RESET_STATUS`` clear)
     - before the host started: 14, 1, 0xffffffff at 0.225; 9, 2, 8, 5.027
     - 20 (0), 20
     - 0, 0
     - 13.10
     - 119.73
     - FAILED
   * - ``reset_core``
     - ``core`` reset
     - 5.023
     - 5.026 (``RESET_STATUS`` clear)
     - before the host started: 14, 1, 0xffffffff at 0.225
     - 20 (0), 20
     - 0, 0
     - 13.02
     - 119.73
     - FAILED
   * - ``reset_usb``
     - ``usb`` reset
     - 5.023
     - 5.054 (``RESET_STATUS`` clear)
     - before the host started: 14, 1, 0xffffffff at 0.225
     - 20 (0), 20
     - 0, 0
     - 13.02
     - 119.73
     - FAILED
   * - ``clock_drift``
     - receive and bridge clocks swept over +/-100 ppm
     - 0
     - end
     - before the host started: 14, 1, 0xffffffff at 0.225
     - 20 (0), 20
     - 0, 0
     - 13.02
     - 119.73
     - FAILED


The same set ran from an export of commit ``c1a5d34``, the last commit
before the merge, in its own build folder, three at a time. The runs took
9.7 minutes, and all ten passed, with no power-up abort. Each abort came
with its status frame and code, and every block came back equal to the
model. The record file names no commit, because the export has no
repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Abort: code, status frame ms after the host started
     - Blocks submitted (again), checked
     - Bad frames
     - Result
   * - ``lock_loss_long``
     - 14, 5.315
     - 19 (4), 15
     - 1
     - passed
   * - ``lock_loss_short``
     - 9, 5.035
     - 20 (0), 20
     - 1
     - passed
   * - ``link_loss``
     - 7, 5.116
     - 19 (0), 19
     - 0
     - passed
   * - ``rx_clock_loss``
     - 8, 5.086
     - 19 (0), 19
     - 0
     - passed
   * - ``reset_rx``
     - 8, 5.017
     - 20 (0), 20
     - 0
     - passed
   * - ``reset_tx``
     - none
     - 20 (0), 20
     - 1
     - passed
   * - ``reset_mem``
     - 9, 5.016
     - 20 (0), 20
     - 0
     - passed
   * - ``reset_core``
     - none
     - 20 (0), 20
     - 0
     - passed
   * - ``reset_usb``
     - none
     - 20 (0), 20
     - 0
     - passed
   * - ``clock_drift``
     - none
     - 20 (0), 20
     - 0
     - passed

Drain of the spool
------------------

``credit_drain`` ran alone from ``python3 tb/rate/run.py --set drain`` on
commit ``8715c2e``, whose simulator and host side are those of the
undisturbed runs, and took 4,853 s (81 minutes) of wall time. Its record
file names commit ``c1a5d34``, because the script of that commit read the
commit only when it wrote the record. It is the credit run of the first
record continued: dispatch is held until the host has waited 1 ms for
credit, the host then sends 5 ms more, and the run ends only when every
block has come back.

.. list-table::
   :header-rows: 1

   * - Simulated ms
     - Credit ran out at ms
     - Dispatch released at ms
     - Input ended at ms
     - Input ring at the end of input
     - Last block checked at ms
     - Blocks sent, committed, checked
     - Result
   * - 504.68
     - 279.60
     - 280.60
     - 285.87
     - 518,650 of 524,288 units (31.66 MiB)
     - 504.68
     - 518, 518, 518
     - passed

The host filled the input ring to 523,775 units, with 6 units of credit
left, and sent nothing for 2.72 ms in all while it waited. When input
stopped, 510 blocks were still in the input ring. The engine drained them
in 218.7 ms, at 152.8 MB/s of input (0.764 bytes per lane cycle), which is
the rate of the held-dispatch runs of the first record, so neither the
SDRAM nor the output wire held it back. Every block that was sent came out
and matched the model. The trace unit wrote 6,308,456 fill records beside
it (0.250 per core cycle) with none dropped and no overflow, and the SDRAM
model saw no error. The ring's write pointer wrapped during the 5 ms of
input after the release, so the last blocks were read across the end of
the ring.

Undisturbed runs
----------------

``make top-rate`` no longer holds the credit run. Its other 11 runs were
run again on the simulator of commit ``d51b4d2``, before the merge, two at
a time in 13.0 minutes, after the harness gained the disturbances. All
passed with the figures of the first record to the last digit (for example
``rate_text`` 119.88 MB/s of input, 70.81 MB/s of output and 444.7 MB/s at
the SDRAM), so the additions leave the undisturbed path as it was.

Failures and fixes
------------------

Three trial runs of the disturbed set, on commit ``134cae6``, failed or
did not test what they were meant to. Each was fixed in the harness before
the runs above. No RTL was changed.

``lock_loss_short`` failed with "SDRAM model flagged illegal commands". The
model printed::

   sdram_model: clock stopped for 20328.7 ns before 5249972155200
   sdram_model: ERROR at 5249972155200: read beat misses the capture window of the FPGA

The model judges each read beat at the next edge of its own clock. The last
beat before the lock loss ended while ``clk_mem125`` was stopping, so the
check at the first edge after the stop found no capture edge of the FPGA in
the beat's window. The read belongs to a burst that the ``mem`` reset
drops, and the board has no such check, so this is a limit of the model and
not a defect of the design. ``lock_loss_long`` showed the same line and
passed only because it was then allowed one model error. ``run.py`` now
allows exactly this error, at the time stamp of the model's own "clock
stopped" line, and fails every other. Given a log with a second read-beat
error 8 us later and a starved refresh at the stop, it reported both.

``reset_usb`` failed with "no reply to command at 0x0014". The harness read
``RESET_STATUS`` as soon as the write to ``RESET_CONTROL`` was answered, and
the ``usb`` reset then lost that read, as the USB bridge specification says
of a command in flight. The harness now sends the write and each status
read again after 30 us without a reply, as a host must.

``reset_tx`` passed without cutting anything, because the reset came while
no output frame was on the wire. The disturbance now waits for a frame in
each direction. With that change the ``tx`` reset cut an output frame after
27 bytes, which the host received as a runt and dropped.

What was not run
----------------

These points were not run or not checked:

- Each run has one disturbance and 10 ms of input, not hours of traffic,
  and all use ``rate_text.bin`` in 64 KiB blocks. No run repeats a
  disturbance or combines two.
- The specification gives no frequency tolerance for the receive and bridge
  clocks, so the drift run takes +/-100 ppm from the PHY model and the
  1000BASE-T clock tolerance. The reference and the PLL clocks keep their
  +20 ppm and do not drift.
- The host side is the host tool's ``HostSession`` with the time-outs of
  its bench loop (0.1 s resend, 0.2 s abort request), copied into
  ``host_link.py``, and not the raw-socket loop itself. No run needed
  either time-out.
- The runs do not show that the engine compressed the blocks in flight
  again after the ``core`` and ``mem`` resets, only that every block came
  back equal to the model.
- The drain ran on commit ``8715c2e`` before the merge (81 minutes on one
  core) and again in the release 1.2 run of ``2bff542``, where it passed
  with 518 blocks sent, committed and checked in 504.7 ms simulated and
  104 minutes of wall time on a loaded machine (run record "Release
  1.2"). A ``credit_drain`` that starts from a
  saved simulator state after the fill would take about half as long, and
  was not built.
- The trace capture that runs beside the traffic is neither offloaded nor
  checked.
- ``make top-rate`` was not run on the merged tree. Its host now takes up
  a stream that an abort before the start has opened, fails the run at its
  end and goes on. A run of 0.5 ms of input on ``1406548`` with that
  change sent and checked one block and failed on the power-up abort alone.
- ``lock_loss_short`` and ``lock_loss_long`` drive ``pll_unlock`` of the
  harness, which stops the PLL model. No run scans a knob or enters the
  maintenance mode.
