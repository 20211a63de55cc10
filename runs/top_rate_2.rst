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

The harness is that of the first record, with three additions.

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

``tb/rate/run.py --set disturb`` runs the disturbed set and ``--set drain``
the drain. Each set starts with its planted faults. Run them with::

    make top-rate-disturb
    make top-rate-drain

Results
-------

RESULTS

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

GAPS
