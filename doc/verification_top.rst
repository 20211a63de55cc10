Top-Level Testbench
===================

The top-level testbench runs the real ``dfl_top`` with its PLL, resets, MAC,
SDRAM controller, engine, trace unit and USB FIFO bridge. It is written from
:doc:`specification`, :doc:`interface` and :doc:`design_review`, and it sees
the design only at the pins of ``dfl_top`` and at the register bus. The host
side is the project's own host tool (``host/dflhost``), so the testbench
speaks the same framing as a host on the board.

Testbench design
----------------

``tb/top/harness.v`` instantiates ``dfl_top`` together with the SDRAM model
(``tb/models/sdram_model.v``), which checks every command against the
timing of the assumed SDRAM part and counts illegal ones. The SDRAM clock,
command and address reach the model 2.0 ns late, the figure of the SDRAM
unit testbench (``BOARD_DELAY_NS`` in ``mk/top_tb.mk``). DQ is not delayed,
because Verilator does not resolve a delayed tristate net. With the 0.5 ns
board trace of :doc:`io_timing` the controller's read capture misses its data
at the 4.0 ns SDRAM clock shift, and every read returns zero (see
`Known gaps`_). The harness splits the bidirectional FIFO-bridge and MDIO
pins into a drive value, an enable and the resolved net, so that the Python
models can drive them. Everything else is driven from Python with cocotb:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Model
     - File
     - Role
   * - PHY
     - ``tb/models/phy.py``
     - RGMII receive clock and data, transmit capture, link loss, clock
       stop and frame corruption
   * - FIFO bridge
     - ``tb/models/fifo_bridge.py``
     - 100 MHz bridge clock, 32-bit FIFO handshake and its protocol checks
   * - Host
     - ``tb/top/host.py``
     - host session of ``dflhost``: input frames against credit, output,
       credit and status frames, acknowledges, and the scoreboard
   * - Board
     - ``tb/top/board.py``
     - oscillator, reset pin, register commands through the bridge, domain
       resets, SDRAM model checks

The clocks are independent. Each has its own frequency offset, and the
receive clock wanders in every test: the PHY model moves its offset by a
random step of up to 0.02 ppm in every cycle, within +/-100 ppm.

.. list-table::
   :header-rows: 1

   * - Clock
     - Nominal
     - Offset in every test
     - Source
   * - ``clk_ref``
     - 25 MHz
     - +20 ppm (+30 ppm in ``drifting_clocks``)
     - board
   * - ``usb_clk``
     - 100 MHz
     - -60 ppm (-80 ppm in ``drifting_clocks``)
     - FIFO-bridge model
   * - ``rgmii_rxc``
     - 125 MHz
     - starts at +45 ppm and wanders, stepped from -100 to +100 ppm in
       ``drifting_clocks``
     - PHY model

The core, ``mem125`` and transmit clocks come from the simulation model of
the PLL and follow the oscillator's offset.

Scoreboard
~~~~~~~~~~

Before a block is sent, the host computes its expected stream with the
bit-exact model (``dflc compress``, see :doc:`model`). Every output frame is
checked as it arrives: the compressed length must equal the model's and the
original length must equal the block's. When a block is complete, its bytes
must equal the model's stream bit for bit, and the stream is inflated with
Python's ``zlib`` (raw Deflate, ``wbits=-15``) and compared with the input.
The block status must be 0. A test fails if any block is wrong, if any block
is still outstanding when its time runs out, if the SDRAM model flagged an
illegal command, or if the FIFO-bridge model saw a protocol error.

Register access
~~~~~~~~~~~~~~~

Register commands go through the FIFO-bridge model in the command format of
:doc:`spec/usb`, one command at a time. A reply that does not come within
20 us counts as lost, which only a ``usb`` reset may cause, and the testbench
then finds its place again with echo commands as that document describes.

Simulation settings
~~~~~~~~~~~~~~~~~~~

A few timers are shortened so that the tests finish in reasonable time. The
RTL defaults are not changed. The values are set in ``mk/top_tb.mk`` and passed to
``dfl_top`` through the harness, and the netlist test synthesizes ``dfl_top``
with the same values.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Testbench
     - Effect
   * - ``STABLE_CYCLES``
     - 25,000 (1 ms)
     - 500 (20 us)
     - time that the receive and bridge clocks must run before their
       domains leave reset
   * - ``LOSS_CYCLES``
     - 250 (10 us)
     - 250
     - clock loss watchdogs
   * - ``TIMEOUT_MS`` of ``dfl_mac_top``
     - 101
     - not shortened
     - partial-block timer, which ``dfl_top`` does not pass through, so
       ``stalled_partial_block`` fails until it does

Running the tests
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - Runs
   * - ``make top-tb-short``
     - ``basic``, ``stalls``, ``bad_fcs_last_frame`` and
       ``reset_core_midtraffic``, two at a time, in about five minutes (CI)
   * - ``make top-tb-full``
     - every test below
   * - ``make top-coverage``
     - every test in a Verilator build with line coverage, then the line
       coverage of every RTL module against the 90 % target
   * - ``make netlist-smoke``
     - ``basic`` on the synthesized netlist
   * - ``make four-state``
     - the Icarus check that no output of ``dfl_top`` is unknown after reset
   * - ``make four-state-plant``
     - the same check on a planted unknown, which it must report

Each test runs in its own simulator process. The runner prints a line when a
test starts and one when it ends, with its wall time and simulated time, and
ends with a line ``N passed, M failed``. It exits with a non-zero status if a
test fails, is killed at its time limit, or is not found. Builds go to
``build/top_tb``, and each test leaves its log in
``build/top_tb/results_<set>/<test>/sim.log``. You can run a single test
with::

    python3 tb/top/run.py run --build build/top_tb/verilator --tests basic

Release checks
--------------

``make top-coverage`` builds the harness with Verilator's line coverage, runs
every test in it and merges the ``coverage.dat`` files of all runs. A
coverage point counts as hit if any instance of its module hit it, and the
variants of a parameterized module are reported as one module. Only files
under ``rtl`` are counted. The target fails if the total is below 90 %, and
the table per module is written to ``build/top_tb/coverage.tsv``. It also
writes ``build/top_tb/coverage_gaps.rst``, a table of every range of lines
with a point that no test hit, with the kinds of the points (``if``,
``else``, ``block``, ``case``) and a reason class. The classes come from the
rules in ``tb/top/coverage_reasons.tsv``: each rule names the modules it
applies to, a pattern that the source lines of the range must contain, and
the class, and the first rule that matches wins. A range that no rule
matches is reported as not classified. A line range that the script cannot
read, or a rules file that it cannot use, fails the target.

``make netlist-smoke`` synthesizes ``dfl_top`` with the options of the flow
(``synth_ecp5 -nowidelut``) and the simulation parameters above, writes the
netlist as Verilog and runs ``basic`` on it in Verilator. The logic cells
LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 come from
``tb/top/netlist_cells.v``, written here. Before each build the runner proves
them equal to the installed cell library for every parameter set that the
netlist uses, with a Yosys SAT induction over a miter of the two models
(``build/top_tb/netlist_sim/cell_check.log``), and the build stops if the
proof fails. The proof assumes 0 or 1 on every input, as Verilator does. The
models leave out the intermediate nets that the library models declare, and
TRELLIS_FF and TRELLIS_DPR16X4 stop elaboration on a parameter value that
they do not model. DP16KD, which the library declares only as a black box,
comes from ``tb/unit/dp16kd_model.v``. TRELLIS_IO comes from
``tb/top/netlist_io.v``, because Verilator rejects the test of T against Z
in the library model. The PLL, DDR and delay cells come from
``tb/models/ecp5_sim.v``, and the ``$_TBUF_`` that Yosys leaves for the MDIO
pin from the installed ``simcells.v``. The netlist build leaves out the
``--public-flat-rw`` option that the cocotb runner passes to Verilator, and
makes only the harness nets visible (``tb/top/netlist_public.vlt``), because
the option keeps every net of every cell.

``make four-state`` runs the harness in Icarus with every input idle and
checks every output of ``dfl_top`` on both edges of the receive clock from
50 us, when every domain is out of reset, to 400 us. Any X or Z fails it.
The bridge byte enables are checked only while OE_N is high, when the FPGA
owns the bus. MDIO has the board pull-up, so it must never be X either.
``make four-state-plant`` runs the same simulation with ``usb_wr_n`` forced
to X at 55 us, and fails unless the check reports that pin.

Tests
-----

Every test starts with the reset pin and waits until the identity register
answers and every domain is out of reset. All tests but ``basic`` then wait
until the SDRAM controller runs and check one word written and read back
through the SDRAM access registers. ``basic`` starts its traffic at the first
credit frame, as a host on the board would. The traffic uses short blocks
from ``tests/cases``. Each test lists the abort codes that it provokes, and
any other abort fails it at the end.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Test
     - What it does and what must happen
     - Covers
   * - ``basic``
     - Twelve blocks of 1 to 2,000 bytes (repeats, mixed, records,
       incompressible, text, block-end copies, one- and two-byte blocks).
       Dispatch is held through the engine's ``CONTROL`` register until the
       last block is committed, so that all four lanes start at once. Every
       block must match the model, and the byte counter of every lane must
       be above zero.
     -
   * - ``stalls``
     - The ``basic`` blocks and three more, with acknowledges delayed by
       30 us, 3 us between input frames, and the host stopping its credit use
       for 40 us out of every 65 us.
     -
   * - ``bad_fcs_last_frame``
     - The last frame of the last block has a bad FCS. A status frame with
       code 1 must name the block before it as the last committed, and the
       host's new stream must complete every block.
     - R5
   * - ``stalled_partial_block``
     - The host stops after the first frame of a three-frame block. A status
       frame with code 6 must come no earlier than the partial-block timer,
       and every block must complete afterwards.
     - R5
   * - ``truncated_frame``
     - A frame with half its payload and a good FCS. Status code 2, then
       recovery.
     -
   * - ``out_of_sequence_frame``
     - A skipped sequence number (status code 3), then in the next stream a
       frame at the wrong offset (status code 5), then recovery.
     -
   * - ``link_loss_frame20``
     - The link drops 4 us into frame 20 of a 45-frame block (65,536 bytes)
       and returns 60 us later. The status frame (code 7) must name the block
       before it. The host then resends the block in a new stream, every
       output must match the model, and once everything is acknowledged a
       credit frame must give back the whole input ring (524,288 units).
     - R3
   * - ``reset_core_midtraffic``, ``reset_mem_midtraffic``,
       ``reset_tx_midtraffic``, ``reset_rx_midtraffic``,
       ``reset_usb_midtraffic``
     - After three blocks are back, one domain is reset through the reset
       control register. The testbench then writes a register of that domain
       back to back until the write is taken and reads it back. Every answer
       must be an in-reset error or a success, never a timeout. All blocks
       must complete afterwards, and the SDRAM model must have flagged no
       command.
     - R4, S2
   * - ``core_reset_between_blocks``
     - Six blocks, a core reset once all are back, then the same six blocks
       again, so that a bucket epoch that survived the reset would give
       different tokens.
     - R2
   * - ``core_reset_register_access``
     - A core reset in mid-traffic. The reset status register must show
       core in reset, a core register read in reset must get the error word
       (0xDEAD0000 plus the target number), and the first access after the
       reset must be taken.
     - R8
   * - ``credit_frame_lost``
     - The host loses the first credit frame and must get another within
       1.1 ms. Then an abort in which the host loses the status frame and the
       first credit frame of the new stream. Every block must complete.
     - S4
   * - ``abort_credit_restart``
     - Four aborts by bad FCS. After each, a frame of the old stream is sent
       and must be dropped without another abort, every block must complete,
       and a credit frame must give back the whole ring.
     - S5
   * - ``output_resend_after_link``
     - Once all input is sent, the link is down for 150 us while the lanes
       finish. No frame may be sent while the link is down, and every block
       must arrive after it returns.
     - S3
   * - ``slot_write_before_read``
     - A trace capture keeps the SDRAM busy while 8 KB incompressible blocks
       alternate with blocks of 1 to 48 bytes whose output is one burst. A
       slot read before its write would return the previous contents and
       fail the comparison.
     - S1
   * - ``drifting_clocks``
     - The ``basic`` blocks twice while the receive clock steps from -100 to
       +100 ppm in 10 ppm steps every 20 us.
     -
   * - ``trace_capture_offload``
     - After two blocks are back, a capture is armed with ``PRE_COUNT`` 150
       and ``POST_COUNT`` 150, four more blocks are sent, and the trigger is
       set to the output frame of the second of them. The capture is
       offloaded through the bridge while the host side refuses words in
       30 % of cycles. The indices must run from ``START_INDEX`` to
       ``ISSUED``, the trigger and the counts must agree with the registers,
       and every record must match an event that the testbench saw on the
       unit's event port, with the crossing latency of
       :doc:`spec/trace`. Events of the capture's span without a record
       must not outnumber the rise of ``DROPPED``.
     - trace
   * - ``trace_full_rate``
     - Mostly incompressible 8 KB blocks keep input and output near line
       rate. A capture with ``FILL`` set runs for 1 ms. ``DROPPED`` and
       ``OVERFLOW`` must not rise, the host must never wait for credit, and
       ``ISSUED`` must reach one record per four core cycles. The whole
       capture is then offloaded, the fill count must have no gap, and
       every event record is matched as above.
     - trace
   * - ``offload_usb_reset_midtransfer``, ``offload_core_reset_midtransfer``
     - A capture of 2,048 fill records is offloaded once for reference. A
       second offload of the same records is cut after 600 words by a
       ``usb`` or ``core`` reset, requested by flipping the request toggle
       inside the bridge, since the bridge serves ``RESET_CONTROL`` only
       between replies. After the ``usb`` reset the reply must stop, and a
       new offload must return the reference records. Under the ``core``
       reset the reply must complete and equal the reference, and the trace
       registers must read their reset values afterwards.
     - trace
   * - ``formal_replay``
     - Each event list of the spool model in ``tests/cases/formal``, in its
       own simulation. Host input frames, lost frames, link changes and
       acknowledges are played at the pins, and each ``expect`` line is
       checked. Stream numbers are compared modulo 2, as the model counts
       them. Steps that need the model's ring of a few units, or control of
       the SDRAM write acknowledges, cannot be made at the pins and are
       logged as not reproduced.
     - counterexamples
   * - ``register_map`` (``test_cover.py``)
     - Every register of every target is read. Undecoded offsets, addresses
       outside the map and writes to read-only registers must answer status
       1, and a refused read of a target the error word. The engine must
       take a write to its read-only ``STATUS`` without an error. Every
       writable register is written with the value it holds and read back,
       the SDRAM error flags are cleared, ``CYCLES`` must advance, a word is
       written and read in each of the three rings through the access
       registers, and an unknown opcode must answer header 0xFF with status
       5 and the opcode.
     - register map

Measured first access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host port refuses an access while the target domain is in reset, so an
access from the host can reach a target port only some cycles after the
release. The testbench watches the target port of the probe register and
reports the cycle of the first accepted request after the release, and it
fails if the port accepts a request while its domain is in reset.

Results
-------

``make top-tb-short`` on the RTL of commit ``b21fdf4``, which makes the MAC
wait for the SDRAM controller before it grants credit, gave 4 passed, 0
failed (``basic``, ``stalls``, ``bad_fcs_last_frame`` and
``reset_core_midtraffic``). The full set was not run again on that commit.

The last full run was made on the RTL of commit ``21b9251`` with the
testbench of the commit that adds this section, in the line-coverage build,
two tests at a time, with a 2.0 ns board delay. 17 of 21 runs passed. Most
tests took 1.5 to 3.5 minutes of wall time for 0.4 to 0.8 ms of simulated
time. ``link_loss_frame20``, ``credit_frame_lost`` and
``abort_credit_restart`` took 12 to 16 minutes for 3 to 4 ms, because they
wait for the 64 KB block or for credit frames, which repeat every
millisecond. The simulation runs at about 4 us of simulated time per
second. The PHY and FIFO-bridge models act on every clock edge from Python,
and the design alone runs at about 7 us per second.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Test
     - Result
     - Simulated (us)
     - Wall (s)
   * - ``basic``
     - fail
     - 407
     - 107
   * - ``stalls``
     - pass
     - 577
     - 138
   * - ``stalled_partial_block``
     - fail
     - 232
     - 63
   * - ``bad_fcs_last_frame``
     - pass
     - 442
     - 102
   * - ``truncated_frame``
     - pass
     - 372
     - 91
   * - ``out_of_sequence_frame``
     - pass
     - 452
     - 106
   * - ``reset_core_midtraffic``
     - pass
     - 435
     - 98
   * - ``reset_mem_midtraffic``
     - pass
     - 435
     - 103
   * - ``reset_tx_midtraffic``
     - pass
     - 410
     - 86
   * - ``reset_rx_midtraffic``
     - pass
     - 415
     - 99
   * - ``reset_usb_midtraffic``
     - pass
     - 402
     - 94
   * - ``core_reset_between_blocks``
     - pass
     - 493
     - 103
   * - ``core_reset_register_access``
     - pass
     - 397
     - 90
   * - ``link_loss_frame20``
     - pass
     - 4,018
     - 928
   * - ``credit_frame_lost``
     - pass
     - 3,132
     - 723
   * - ``output_resend_after_link``
     - fail
     - 440
     - 101
   * - ``slot_write_before_read``
     - pass
     - 809
     - 207
   * - ``drifting_clocks``
     - pass
     - 452
     - 113
   * - ``abort_credit_restart``
     - pass
     - 4,019
     - 978
   * - ``formal_replay`` (stale_commit.txt)
     - pass
     - 248
     - 73
   * - ``formal_replay`` (lost_block_credit.txt)
     - fail
     - 693
     - 181

``output_resend_after_link`` was run again after the run above, with the
link-down check moved to the end of the test and frame starts taken from
their length. All five blocks then arrived after the link returned and
matched the model, and the test still failed on the link-down window (see
`Known gaps`_).

The first access after each domain reset reached the target port of the
probe register in these cycles of the target clock after the reset ended:
core 13 and 16, mem 27, tx 27, rx 26. No port accepted a request while its
domain was in reset. The ``usb`` reset lost one probe write, and the next
write was taken. The mem reset aborted the stream with code 9 and the rx
reset with code 8, the tx reset cut one output frame (the host saw a bad
FCS), and every block of every reset test matched the model.
``link_loss_frame20`` saw code 7 naming block 0 as the last committed, and
the whole ring of 524,288 units came back in credit. ``credit_frame_lost``
got the next credit frame 781 us after the lost one.

Line coverage of the RTL over these 21 runs was 87.8 % (1,610 of 1,834
points), below the 90 % target. The modules below 80 % were ``dfl_mdio``
(32 %), ``dfl_usb_command`` (35 %, the trace offload is never used),
``dfl_rgmii_tx`` (51 %) and ``dfl_rgmii_rx`` (59 %, the 10 and 100 Mb/s
paths), ``dfl_mac_tx_regs`` (58 %), ``dfl_mac_rx_regs`` (61 %),
``dfl_trace`` (74 %) and ``dfl_regbus_host`` (75 %).

Coverage with the register-map test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-coverage`` ran the 21 runs above again on the RTL of commit
``c9fec0c`` (unchanged up to ``9cd3804``), one at a time, and
``register_map`` ran in the same coverage build. ``basic`` now passed, and
``stalled_partial_block`` and ``output_resend_after_link`` failed for the
reasons in `Known gaps`_, so the target exits with an error. The 21 runs
alone gave 87.8 % (1,631 of 1,858 points). With ``register_map`` the total
is 91.8 % (1,706 of 1,858), above the 90 % target. The modules that the test
raised:

.. list-table::
   :header-rows: 1

   * - Module
     - Without ``register_map``
     - With it
   * - ``dfl_mac_rx_regs``
     - 61.0 %
     - 100.0 %
   * - ``dfl_mac_tx_regs``
     - 57.5 %
     - 97.5 %
   * - ``dfl_sdram_regs``
     - 88.0 %
     - 100.0 %
   * - ``dfl_engine``
     - 83.7 %
     - 95.3 %
   * - ``dfl_trace``
     - 74.0 %
     - 93.2 %
   * - ``dfl_regbus_host``
     - 75.0 %
     - 89.3 %
   * - ``dfl_usb_command``
     - 35.1 %
     - 36.4 %

The gap report of that run lists 73 ranges with 225 lines. By reason class:
trace offload 65 lines, MDIO 40, speed change 26, receive clock stop or PLL
lock loss 14, timeouts 12, abort and error paths 10, trace capture 9,
encoder back-pressure 7, lane starvation and stall events 7, epoch wrap 6,
case defaults 6, and 2 each for malformed preambles, register error paths
and partial bridge words. 17 lines are not classified. Trace offload, MDIO,
speed changes and receive clock stop are the known gaps that the test
modules of the trace, link and line-up work add. The RTL changed after this
run (the merge of ``main`` in ``da9b843``), so the figure must be measured
again on the merged design.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` passed on the RTL of commit ``9769579``: ``basic``
ran on the synthesized netlist for 428 us of simulated time in 36 s of wall
time, every one of the twelve blocks matched the model, all four lanes took
blocks (2,003, 1,808, 2,600 and 2,120 bytes), and the SDRAM model flagged
none of its 836 commands. The netlist has 30,947 LUT4, 24,045 TRELLIS_FF,
4,822 CCU2C, 709 TRELLIS_DPR16X4 and 129 DP16KD cells, 45 MB of Verilog.

After the merge of ``main`` in ``da9b843``, which changed the MAC, the
spool, the trace unit and the board delay of the harness (0.5 ns),
``make netlist-smoke`` was run again from synthesis and passed in the same
way: twelve blocks matched the model, the lanes took the same bytes, and the
SDRAM model flagged none of 836 commands. That netlist has 32,391 LUT4,
25,591 TRELLIS_FF, 4,999 CCU2C, 714 TRELLIS_DPR16X4 and 129 DP16KD cells.
The whole target took 35.4 minutes with a peak of 2.4 GB, of which the
simulator build was 29.8 minutes (Verilator 3.6 minutes) and ``basic`` 33 s.

The build had stopped in the Verilator front end. It was measured on that
netlist with the front end alone, one run at a time while other work shared
the machine:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Build
     - Front end
     - Peak memory
     - C++ written
   * - library cell models, ``--public-flat-rw``
     - stopped at 6.5 min
     - 5.3 GB and rising
     - none
   * - library cell models, harness nets public
     - 4.9 min
     - 2.8 GB
     - 176 MB in 147 files
   * - cell models of ``tb/top/netlist_cells.v``, harness nets public
     - 3.5 min
     - 2.3 GB
     - 125 MB in 100 files

``--public-flat-rw``, which the cocotb runner always passes, makes every net
of every cell instance visible, so Verilator can neither remove nor merge
them. That was the cause. The smaller cell models save another third of the
C++. The build of the simulator from the netlist then took 29 minutes with
a peak of 2.3 GB: 20 s for the cell proof, 3.9 minutes of Verilator and
25 minutes of C++ compilation with ``make -j2`` at ``-Os``, on a machine
that other jobs kept busy. Yosys synthesis comes before it and took 3 to 10
minutes, depending on that load. Most of the compilation is one of the two
compile units, which holds the clocked-logic functions with thousands of
local variables each.

The first run of that simulator stopped at time 0: Yosys maps 15 inferred
RAMs to DP16KD cells with RESETMODE ASYNC and both reset pins tied low, and
the block RAM model stops on any mode but SYNC. The runner now sets those
cells to SYNC in its copy of the netlist, which changes nothing while the
reset pins are low, and stops the build on a DP16KD whose reset pin is used.

Four-state run
~~~~~~~~~~~~~~

``make four-state`` passed on commit ``9769579`` and again on the merge
``da9b843`` (19 outputs, 87,500 samples from 50 to 400 us each time). It found no unknown output, so nothing needed a fix.
``make four-state-plant`` failed the check as it must: with ``usb_wr_n``
forced to X at 55 us, the run reported that pin and ended with
"18 passed, 1 failed".

Each check was seen to fail on a bad input. With a model that flips one bit
of each stream, ``truncated_frame`` failed with "block 0: 1288 bytes differ
from the model's 1288 at byte 644". The coverage check failed at 58.7 % on
the shell alone, and the four-state check failed on the planted X.

Known gaps
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - ``basic`` fails
     - The prototype sends its first credit frame, with the whole ring, at
       38 us, while the SDRAM controller starts only at 228 us. A host that
       sends at once overruns the MAC frame buffer, and the stream aborts
       with code 10 at 230 us. The host's new stream then completes every
       block bit-exact on all four lanes (2,003, 1,808, 2,600 and 2,120
       bytes). The other tests wait for the SDRAM controller first, so they
       do not see this.
   * - ``stalled_partial_block`` fails
     - ``dfl_top`` does not pass ``TIMEOUT_MS`` through to ``dfl_mac_top``,
       so the timer stays at 101 ms, which is too long to simulate. The test
       stops before any traffic. A hierarchical ``defparam`` is refused by
       Verilator.
   * - ``output_resend_after_link`` fails
     - An output frame started 2.6 us after the PHY model dropped the link.
       The test allows 2 us for the prototype to see the in-band status.
       The specification gives no figure for this delay, so the test and the
       specification must agree on one.
   * - ``formal_replay`` of ``lost_block_credit.txt`` fails
     - The trace ends the stream with the acknowledge's abort bit, which
       the specification and the MAC do not have yet. No status frame came
       within 400 us of that acknowledge. ``stale_commit.txt`` passes, but its
       delayed write acknowledge and the three-unit ring of both traces
       cannot be made at the pins.
   * - Line coverage
     - 91.8 % with ``register_map`` on the RTL before the merge of
       ``da9b843``, not measured on the merged design. MDIO, the trace
       offload, 10 and 100 Mb/s and receive clock stop are not exercised by
       the tests of this document.
   * - SDRAM board delay
     - With the 0.5 ns board trace of :doc:`io_timing` and the 4.0 ns SDRAM
       clock shift, every SDRAM read through the access registers returns
       zero in simulation. The tests therefore use 2.0 ns, as the SDRAM unit
       testbench does. At the earlier 5.0 ns shift, 0.5 ns worked.
   * - Netlist smoke test
     - Only ``basic`` runs on the netlist, and the build takes about half an
       hour, most of it C++ compilation, so it stays outside CI. The DP16KD
       model is the one written here from the Yosys mapping, and the
       netlist carries no timing.
   * - Not covered
     - Receive clock stop, speed changes, MDIO polling, trace offload and
       full-length blocks other than the one in ``link_loss_frame20`` are
       not tested here.
   * - Speed
     - ``top-tb-short`` takes about five minutes, more than the few minutes
       wanted for CI, because of the Python models.

Trace line-up
-------------

A trace capture must line up with the ASIC simulation of the same stimulus.
The test ``trace_lines_up`` (``tb/top/test_lineup.py``) checks this for every
engine event. It records the boundary of ``u_engine`` in a top-level run,
replays the recorded inputs into ``dfl_engine`` alone with the ASIC wrappers,
and matches each event of the replay with its record in the capture that the
FIFO bridge offloads. Cycle 0 is the first core cycle after the core reset
release, in which the timestamp reads 0 (see :doc:`spec/trace`).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Part
     - File
     - Role
   * - Recorder
     - ``tb/top/engine_recorder.v``
     - Built into the harness when ``ENGINE_RECORDER`` is defined, which
       ``run.py`` does for the RTL build only. It stays idle until the test
       sets ``u_recorder.enable``. It then writes ``engine_record.txt`` with
       one line per core cycle: every input and output of ``u_engine`` in
       port order, the trace unit's core reset and its timestamp counter, all
       taken at the falling edge of the core clock.
   * - Replay
     - ``tb/lineup/tb_lineup.v``
     - ``dfl_engine`` with ``rtl/wrappers/asic`` in Verilator, with random
       power-up values. Each recorded line is driven 1 ns after a rising
       edge, and the outputs are compared at the next falling edge.
   * - Driver
     - ``tb/lineup/lineup.py``
     - Builds the replay (again only when a source changes), checks the
       columns, runs the replay and matches events to records.

The test arms a capture that triggers on its first record and keeps writing,
then sends the twelve ``basic`` blocks with dispatch held until all are
committed, the blocks of ``ci_mix_4k.bin`` and ``ci_text_100.bin`` with 3 us
between frames, and eight one-byte and eight two-byte blocks back to back.
Once the engine has been idle for 20 us the record and the capture stop, and
every issued record is offloaded with ``tb/top/trace_host.py`` after
``WRITTEN`` reaches ``ISSUED``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Ports
     - The record, the recorder and the replay list every port of
       ``dfl_engine``, read from its source, in port order. A port added to
       the engine fails the test until all three carry it.
   * - Outputs
     - From cycle 0 on, every output of the replayed engine equals that of
       the top-level engine in every cycle. Address, write data, mask,
       response data and error, event code and event data are compared only
       while their valid is high, because registers without a reset power up
       at random in the ASIC view.
   * - Timestamp counter
     - In every recorded cycle the trace unit's core reset equals the
       engine's, and the timestamp counter equals the cycle number.
   * - Events
     - The engine port has the source on ``ev_source``, and each lane port
       the source that ``LANE_SOURCES`` of ``dfl_top`` gives it. For each of
       these sources, the capture records match the replayed events one to
       one and in order, with the same code and data, and each timestamp
       equals the cycle in which the replayed engine drove the event's
       valid. No engine record may carry a later timestamp than the last
       recorded cycle, and the replay must produce at least one event.
   * - Planted faults
     - In every run, the replay with its inputs one cycle late, the capture
       without its middle engine record, and the capture with every
       timestamp one higher must each fail the outputs or events check. A
       fault that passes fails the test.

``make lineup-test`` builds what is missing and runs the test alone. The
record, the replayed events (``replay_events.txt``) and the decoded capture
(``trace_capture.txt``) stay in ``build/top_tb/results_lineup/trace_lines_up``.
You can replay a kept record again with ``make lineup-replay RECORD=<file>``
and add ``INPUT_DELAY=1`` to see the replay fail. ``make top-tb-full`` runs
the test with all the others.

Result
~~~~~~

``make lineup-test`` on commit ``854f403`` passed in 157 s for 609 us of
simulated time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core cycles replayed after the release
     - 28,051
   * - output differences, timestamp counter differences
     - 0, 0
   * - records in the capture
     - 375
   * - engine events compared (engine port, lanes 0 to 3)
     - 181 (58, 44, 39, 25, 15)
   * - timestamp minus cycle
     - 0 for all 181

The FPGA and ASIC wrapper views therefore behaved the same at the engine
boundary over the whole run, and no engine event was dropped or stamped in
another cycle.

The first run, on commit ``6a1419c``, was made before the trace front end
kept the arrival cycle with each held event. It failed: of the 58 events of
the engine port, 57 were stamped one cycle late and one three cycles late,
because the front end stamped a record in the cycle in which it issued it.
The late one was a dispatch offered one cycle after a MAC record had been
issued, so it waited for the next record slot. A scratch copy of that
commit that stamped at arrival passed the test, and the trace change merged
in ``041d09b`` does the same.

Each planted fault was caught in the passing run.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Outputs check
     - Events check
   * - inputs one cycle late
     - 4,192 differences
     - timestamp one below the cycle for all 181 events
   * - middle engine record removed
     - not affected
     - 38 records for the 39 events of source 9
   * - every timestamp one higher
     - not affected
     - timestamp one above the cycle for all 181 events

These parts were not run or not covered:

- Only one core reset release. Events after a second release fail the test,
  because the capture stops at a core reset.
- The engine port gave codes 1 and 2 only, with no stall event (code 3), and
  the lanes gave codes 1 to 5 of their seven. Only 26 of the 32 slot
  releases reached the port. The engine replaces an event whose predecessor
  of the same kind is still held, in both views alike, so the comparison
  cannot see such an event (``EVENTS_LOST`` was not read).
- The recorder takes its values at the falling edge. An input that changed
  between the falling and the next rising edge would be missing from the
  record, and only the outputs check would show it.
- Outputs are not compared in the reset cycles before the release. The
  events of the other trace sources are not replayed, and the replay was run
  in Verilator only.
