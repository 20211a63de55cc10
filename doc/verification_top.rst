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
timing of the assumed SDRAM part and counts illegal ones. The model sits in
``sdram_board``, which delays the SDRAM clock, the commands and the write data
by the pad and board figures of :doc:`io_timing` with its 0.5 ns board trace
(``BOARD_DELAY_NS`` in ``mk/top_tb.mk``) and counts every read beat that no
capture edge of ``clk_mem125`` meets. The harness splits the bidirectional FIFO-bridge and MDIO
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
     - RGMII receive clock and data at 1000, 100 and 10 Mb/s, transmit
       capture, link loss, clock stop and frame corruption, and a log of the
       start and end of every frame in both directions
   * - MDIO PHY
     - ``tb/models/mdio_phy.py``
     - clause 22 management registers at one PHY address, with the latching
       link bit of register 1, and checks of the frame format and of the
       MDC period and pulse widths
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

The harness has inputs that only the testbench uses,
``sdram_hold_requests`` and ``sdram_hold_refresh``. While one of them is
high, the harness forces the SDRAM controller's ``req_ready`` or
``refresh_due`` low, so that no new burst starts or no refresh is issued.
They stand in for stalls that the design never makes on its own and that no
pin can cause: an input ring port stalled long enough to fill the receive
frame buffer, write acknowledges held back until an abort has begun, and a
refresh debt of eight intervals (see :doc:`spec/sdram`). A third input,
``trace_hold_events``, holds the read side of both MAC event crossings as
if their write side were in reset, so that they neither take nor show an
entry and fill up, which the core side never causes on its own (see
:doc:`spec/trace`, Event losses). Holding only the read handshake is not
enough, because the front end takes an entry that stays valid as a new
event in every cycle. The netlist build leaves all three without
effect.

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
the PLL and follow the oscillator's offset. The harness input ``pll_unlock``
holds that model in reset while it is high, which drops LOCK and stops every
PLL output, as a PLL that loses its reference would. A netlist build has no
PLL instance of that name, so the input does nothing there. The board's
``lose_pll_lock(us)`` holds it for a given time.

The SDRAM model treats a stop of its clock longer than 1 us as an outage.
When the last refresh lies more than eight refresh intervals (62.5 us) back
at the end of an outage, the model forgets every stored word, so that a read
returns unknown bits, and it wants the whole power-up sequence again: a
command before its power-up wait, or an ACTIVE before PRECHARGE ALL, the
refreshes and the mode register, counts as an illegal command. The board's
``sdram_restarts()`` returns the outages, the contents losses, the time from
the clock's return to the first command and the refreshes of the last
initialization. A test that resets the board through the reset pin sets the
model's ``forget`` flag, because the design counts the contents as lost at
every press. The model then forgets its words, so that a read of a word
from before the press returns unknown bits, and wants the initialization
again, without a new power-up wait.

The model checks tRAS (42 ns to 100 us) on every bank. The upper bound is
checked at every clock edge, so a row that stays open is reported 100 us
after its ACTIVE whether it is closed later or not, once per ACTIVE. It
applies while the contents count as lost too, because the chips keep their
rows open for as long as they are powered. Only an outage that the model
takes as a power loss closes the rows. The model keeps ``rows_closed``, the
rows closed by a PRECHARGE, and ``longest_row``, the longest time in ns that
any row has been open. A test that checks tRAS reads both and fails if the
model lacks them or has closed no row. ``make sdram-model`` runs the model
alone (``tb/sdram/tb_model_ras.v``) on a row closed after 24 ns, one closed
after 60 us and one left open for 143 us, and ``make sdram-plant`` removes
each bound in turn and must see that testbench fail.

The model also has a write hook for faults that only a damaged memory can
cause. ``arm_sdram_hook(mask, value, flip, offset)`` waits for the next
written word whose bits under ``mask`` equal ``value``, and flips the bits
``flip`` of the word ``offset`` words later as it is written. A test spoils
one output slot descriptor this way (magic value 0xDF20 and the block
number), whatever its address. Records that are already in the SDRAM are
changed in place, as ``bad_input_record`` does.

Moved board windows
~~~~~~~~~~~~~~~~~~~

Two captures of the design rest on board figures that the release 1.2 knobs
let you move (see :doc:`spec/knobs`). A test sets the board that it runs on
when it makes the ``Board``, so that one Verilator build serves every board
and no second build is needed.

``Board(sdram_extra_ns=E)`` makes every SDRAM trace ``E`` ns longer in both
directions than the External Interface Timing budget assumes, so the round
trip grows by ``2E``. The board writes the model's ``board_extra_ps`` before
the clocks start. The model then delays the forwarded clock, the commands,
the write data and the read data by that much more. Delays beyond a cycle
(half a cycle for the clock) run in a process per edge or beat, because
Verilator drops a delayed assignment whose statement runs again before it
lands. A command, address or mask that misses its setup time at the chips,
or whose next change is already launched at the FPGA pins and will land
inside the hold window, is taken with some address and bank bits inverted (a
new pattern each time, A10 left alone), and write data that misses its setup
time is stored inverted, as a real chip may take any value. A pattern test therefore fails at a setting where the budget fails,
and the model still counts every violation as an error.
``sdram_round_trip_band`` uses ``E`` = 1.0, the round trip 2.0 ns longer of
design-review row B4, which External Interface Timing places in the band of
round trips that no setting passes, and ``sdram_scan_moved_window`` uses
``E`` = 2.0, which passes on capture edge 1 only.

``Board(rx_shift_ns=S)`` moves the RGMII receive clock ``S`` ns later
against the data than the budget assumes. The budget's window of 38 to 44
taps covers the whole assumed range of the primary clock network delay, but
one board has one delay, so the board model takes the window of tap counts
that pass from the figures of the budget at the middle of each range
(data valid 1.2 ns either side of the RXC edge, RXC pin to IDDRX1F 2.101 ns,
data pin to IDDRX1F 1.001 ns plus 0.025 ns a tap, IDDRX1F setup 0.305 ns
and hold 0.197 ns), which gives 4 to 79 taps on the assumed board and 48 to
123 taps with ``S`` = 1.1. At the start of every frame the PHY model reads
the tap count that the DELAYF models hold, and a frame that starts outside
the window is sent with the low bit of every nibble after the SFD
inverted, so that its FCS fails. The PHY model then also changes its data
3.5 ns before each RXC edge instead of 2 ns, so that its own timing passes
at every tap and the window alone decides. The in-band status between
frames is not corrupted, and the window edges are sharp, so a tap either
always passes or always fails.

The PHY model drives the interrupt pin ``phy_int_n`` when the board is made
with ``phy_interrupt=True``. With ``interrupt_enabled`` set, each link or
speed change pulls the pin low 1 us later, and the test releases it at the
next read of the PHY's status register, as a PHY that clears its interrupt
on that read.

Scoreboard
~~~~~~~~~~

Before a block is sent, the host computes its expected stream with the
bit-exact model (``dflc compress``, see :doc:`model`). Every output frame is
checked as it arrives: the compressed length must equal the model's and the
original length must equal the block's. When a block is complete, its bytes
must equal the model's stream bit for bit, and the stream is inflated with
Python's ``zlib`` (raw Deflate, ``wbits=-15``) and compared with the input.
The code field of every output frame must be 0. A test fails if any block
is wrong, if any block is still outstanding when its time runs out, if the
SDRAM model flagged an illegal command, or if the FIFO-bridge model saw a
protocol error.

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
   * - ``PARTIAL_TIMEOUT_MS``
     - 101 (100 ms)
     - 2
     - partial-block timer in millisecond ticks, passed to the MAC's
       ``TIMEOUT_MS``. The abort comes 1 to 2 ms after the last frame.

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

Line-rate runs
--------------

Three release steps run the whole top level in Verilator at line rate, from
``tb/rate``, with every output block compared byte for byte with the stream
of ``dflc compress``. The harness, the clocks and the undisturbed runs are
described in the run record "Top-Level Line-Rate Runs", and the runs below
are recorded in "Top-Level Line-Rate Runs with Disturbances".

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make top-rate``
     - the rate corpus, the worst-case literals and the held-dispatch runs,
       10 ms of host input each, undisturbed
   * - ``make top-rate-disturb``
     - one disturbance in mid-run each, 10 ms of host input, three at a time
   * - ``make top-rate-drain``
     - the credit run, followed by the drain of the whole spool

The disturbed runs take their host side from the host tool itself.
``tb/rate/host_link.py`` runs a ``HostSession`` of ``host/dflhost`` with its
clock set to the simulated time, and the simulator passes every frame between
the session and the RGMII pins. After an abort the session therefore recovers
exactly as the host tool does on the bench: it restarts from the block after
the last committed one in the new stream, submits again the blocks whose
output a contents loss has taken (code 14), skips a bad slot (code 13), and
asks for an abort when sent blocks stay uncommitted for 200 ms. Each block
that the session delivers is compared with the model's stream of the block
whose data it carries, so a block sent again under a new number is checked
against its own data.

Every disturbed run uses ``rate_text.bin`` in 64 KiB blocks. The disturbance
starts at the first moment 5 ms or more after the host starts sending at
which a frame is on the wire in each direction, so that it cuts an input
frame in the middle of a block and meets an output frame in flight, with
every lane busy. The host keeps sending until 10 ms and then waits until
every block that it submitted has come back.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Disturbance at 5 ms
     - What must follow
   * - ``link_loss``
     - the in-band status shows the link down for 100 us, and the input frame
       in flight is cut
     - one abort with code 7, a status frame when the link returns, output
       sent again from the oldest unacknowledged block
   * - ``rx_clock_loss``
     - the receive clock stops for 50 us in the middle of an input frame
     - one abort with code 8 once ``rx`` leaves reset
   * - ``reset_rx``
     - ``RESET_CONTROL`` bit 3
     - one abort with code 8
   * - ``reset_tx``
     - ``RESET_CONTROL`` bit 2
     - no abort, the output frame in flight is cut (one bad frame at the
       host), output sent again from the oldest unacknowledged block
   * - ``reset_mem``
     - ``RESET_CONTROL`` bit 1
     - one abort with code 9, the output frame in flight may be cut, the
       engine compresses its blocks in flight again
   * - ``reset_core``
     - ``RESET_CONTROL`` bit 0
     - no abort, the engine compresses its blocks in flight again
   * - ``reset_usb``
     - ``RESET_CONTROL`` bit 4, whose reply may be lost
     - no abort, the register bus answers again once ``RESET_STATUS`` is
       clear
   * - ``lock_loss_short``
     - the harness input ``pll_unlock`` for 20 us, below the SDRAM contents
       limit
     - one abort with code 9, contents kept, the output frame in flight may
       be cut
   * - ``lock_loss_long``
     - ``pll_unlock`` for 100 us, beyond the contents limit
     - one abort with code 14, and the host submits again every block up to
       the last committed one whose output it has not received in full
   * - ``clock_drift``
     - from the start, the receive clock swings between -100 and +100 ppm
       against the reference in a triangle of 4 ms, and the bridge clock
       between +100 and -100 ppm in one of 6 ms
     - no abort
   * - ``credit_drain``
     - dispatch held until the input ring is full and the host has waited
       1 ms for credit, then 5 ms more of input, then no more input
     - no abort, and every committed block comes out equal to the model

The specification gives no frequency tolerance for the receive and bridge
clocks. The drift run takes +/-100 ppm, the range of the PHY model, which
is also the transmit clock tolerance of 1000BASE-T (IEEE 802.3, clause 40).

A run fails on any of these:

- an abort whose code differs from the one in the table, an abort in a run
  that expects none, an expected abort that does not come, a new stream
  that the host first learns of from a frame with code 0, a stream number
  that rises by more than one, an abort without a status frame of its new
  stream, and a receive ``ABORT`` register at the end whose count and code
  disagree with the aborts seen,
- an abort before the host starts, which fails the run at its end and lets
  it go on,
- a block that differs from the model, a block that never comes back, or
  output of a block that the host did not submit,
- a frame from the device with a bad FCS or a short length, except in the
  100 us after a ``tx`` or ``mem`` reset or a lock loss, where one cut frame
  is allowed,
- a register access without its reply, except the write that resets ``usb``,
- an error of the SDRAM model, except at a lock loss the one read beat that
  it judges at the first edge after its clock stopped (the beat ended before
  the stop, so no FPGA edge could capture it),
- any output still missing when 40 ms of simulated time have passed after
  the end of input.

Each run's record gives the simulated time, the time of the disturbance,
every abort with its code and the time of its status frame, the blocks
sent, submitted again and checked, and the bad frames that the host saw.

Results
~~~~~~~

The disturbed set ran on commit ``9e9a79a``, after the second merge of the
MAC fixes and the knobs, and before that on ``1406548`` and ``c1a5d34``.
The drain ran on ``8715c2e``, before the merges, passed again in the
release 1.2 run of ``2bff542`` (518 blocks, 504.7 ms simulated), and in the
release 1.3 run of ``f606009`` (518 blocks, 504.68 ms simulated, 72
minutes) and in the release 1.4 run of ``4a5ff50`` (518 blocks, 504.68 ms
simulated, 77 minutes). The run record "Top-Level
Line-Rate Runs with Disturbances" gives every figure.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 12 14 12

   * - Run
     - Abort at ``9e9a79a`` (code, status frame ms after the host started)
     - Blocks checked
     - ``9e9a79a``
     - ``1406548``
     - ``c1a5d34``
   * - ``lock_loss_long``
     - 14, 5.315, and 4 blocks submitted again
     - 15 of 15
     - passed
     - failed, power-up abort
     - passed
   * - ``lock_loss_short``
     - 9, 5.035
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``link_loss``
     - 7, 5.116
     - 19 of 19
     - passed
     - failed, power-up abort
     - passed
   * - ``rx_clock_loss``
     - 8, 5.086
     - 19 of 19
     - passed
     - failed, power-up abort
     - passed
   * - ``reset_rx``
     - 8, 5.017
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``reset_tx``
     - none
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``reset_mem``
     - 9, 5.016
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``reset_core``
     - none
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``reset_usb``
     - none
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``clock_drift``
     - none
     - 20 of 20
     - passed
     - failed, power-up abort
     - passed
   * - ``credit_drain``
     - none
     - 518 of 518
     - not run
     - not run
     - passed on ``8715c2e`` and ``2bff542``

On ``1406548`` every run failed on one point alone. At power-up, 1.4 us
after the SDRAM finished its initialization and before the host sent
anything, the prototype sent a status frame of stream 1 with code 14 and
last committed block 0xFFFF_FFFF, which the RGMII MAC and Framing
specification rules out (SDRAM contents loss). Every disturbance after it
was followed by what the table of runs requires. The MAC change
``d7fc028`` of the second merge removed that abort.

In ``credit_drain`` the host filled the input ring to 523,775 of its
524,288 units and waited 2.72 ms for credit. After input stopped, the engine
drained the 510 blocks left in the ring in 218.7 ms, at 152.8 MB/s of input,
and all 518 blocks matched the model.

.. list-table:: Wall time of the rate targets
   :header-rows: 1

   * - Target
     - Simulations at once
     - Wall time
   * - ``make top-rate``
     - 2
     - 13.0 minutes (``d51b4d2``, 11 runs, not timed three at a time)
   * - ``make top-rate-disturb``
     - 3
     - about 12 minutes (``9e9a79a``, the simulator built before in
       about 80 s), 9.7 to 13.7 minutes for the runs alone
   * - ``make top-rate-drain``
     - 1
     - 81 minutes (``8715c2e``)

The disturbed set fits the 30 minutes that a release step should take, on
three cores. The drain does not. It needs 280 ms of simulated line rate to
fill the 32 MiB input ring and as long again to empty it, about 505 ms in
all, and it runs on one core for the whole release. It replaces the credit
run that ``make top-rate`` held before (53 minutes alone), so the release
gains about 30 minutes of one core from it.

Host tool over a TAP device
---------------------------

``make host-tap`` runs the host tool as a bench user would, against the
whole top level in Verilator. The harness in ``tb/tap`` drives the line-rate
top level of ``tb/rate``. It connects the RGMII side to a TAP device, adding
or checking preamble and FCS as a PHY does, and the bridge to a Unix-domain
socket that carries its 32-bit words little-endian. It rewrites an 8-byte
file of simulated picoseconds that the tool reads through ``--sim-clock``,
so every time-out of the tool runs on simulated time (design review row
B6). The runner makes a user and network namespace with ``unshare``,
creates ``dfltap0`` there and runs ``identify``, ``read`` until the SDRAM is
up, ``trace-arm``, ``run`` of the seven rate corpus files in 64 KiB blocks,
``trace-offload``, and a second ``run`` as a new session. It checks every
output block on the wire against ``dflc`` and zlib and fails on any abort
status during the stream. The identification must show the release that the
``VERSION`` localparam of ``dfl_regbus_host`` gives and the hash that
``flow/source_hash.py`` gives. A namespace or TAP device that the
machine refuses fails the run with its reason.

On ``225a87e`` the run passed all ten steps: 25.4 ms simulated, 28 blocks
checked against the model and zlib, 252 s of wall time. The second session
costs one abort with code 3, because a new session starts its frame
sequence at 0. The run covers none of the disturbances of the line-rate
runs, no bridge back-pressure and no wrapped capture, and it was made as
root; as an ordinary user the TAP device is refused (run record "Host Tool
over a Virtual Network Device").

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
       frame with code 6 must come no earlier than the partial-block timer
       (1 ms with the simulation setting), and every block must complete
       afterwards.
     - R5
   * - ``bad_input_record``
     - Five blocks are committed while dispatch is held, and the magic value
       of the third record is spoiled in the SDRAM model. A status frame
       with code 12 must name the second block as the last committed, the
       host's new stream must complete every block, and a credit frame must
       give back the whole ring.
     - L1
   * - ``bad_record_length`` (``test_records.py``)
     - As ``bad_input_record`` with four blocks, but the length of the third
       record is set to 65,537. A status frame with code 12 must name the
       second block, every block must come out once, matching the model, and
       the whole ring must come back in credit.
     - L1, L4
   * - ``bad_record_after_core_reset``
     - One block completes. Three more are committed with dispatch held, the
       magic value and bit 8 of the block number of the first of them are
       spoiled, and ``core`` is reset, so the engine meets the bad record
       first after the reset and its own state cannot name the block before
       it. The status frame (code 12) must name the completed block, and the
       three blocks must come out once each.
     - L4
   * - ``bad_record_rx_reset_before_rewind``
     - A 16,384-byte incompressible block is followed by a bad record. The
       engine waits for that block before it ends the rewind, so ``rx`` is
       reset after the code-12 status frame while the engine ``STATUS`` still
       shows the record error (checked before and after the reset, or the
       test fails as not reaching its case). The host must see exactly one
       code-12 abort, beside the code-8 abort of the reset, and every block
       once.
     - L4
   * - ``bad_slot_descriptor``
     - The write hook spoils the magic value of the slot descriptor of the
       sixth of the twelve ``basic`` blocks as the slot writer stores it. A
       status frame with code 13 must name that block in its offset field,
       the abort register must count one abort with code 13, the host tool
       must see the abort once, submit the block again and skip the slot,
       and later credit frames of the stream must carry code 13 and the
       block. Every block, and three more sent afterwards, must come out
       once under the number that the host tool last gave it, the slot error
       flag must be clear, and the whole ring must come back in credit.
     - L2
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
       finish. No frame may start at the pins later than 202 ns after the
       first receive clock edge that shows the link down in band, the limit
       of the specification's section "Output delivery", and every block
       must arrive after the link returns.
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
   * - ``trace_event_codes``
     - One capture that triggers on its first record runs through the
       ``basic`` blocks on all four lanes, a 16 KB block whose lane is
       starved by holding every SDRAM request for 30 us, a bad FCS on a
       stream's last frame followed by a frame of the aborted stream sent
       again, a link loss of 40 us between blocks, and an offload of two
       bursts while the capture is armed. Every record must match an event
       seen at its unit's port, and every code of `Trace event codes`_ but
       the fill record must be present, each lane with all five. The
       engine's wait event must name the starved lane, that lane's input
       wait must exceed 255 cycles, the abort and status frame records must
       carry the codes and stream numbers of the status frames that the host
       received, the rejected-frame records both the bad-FCS and the
       old-stream bit, the link records down and then up, and the
       offload-end record status 0 and the tag of the offload. Status frames
       that the host received without a record must not outnumber the rise
       of ``DROPPED``.
     - trace
   * - ``trace_losses``
     - A capture runs while one-frame blocks of 22 to 300 payload bytes are
       sent back to back, so that the end of each frame steps through the
       commit of the block before it one receive cycle at a time. Then the
       harness holds both MAC event crossings for 60 us while short blocks
       flow. The testbench counts every MAC event before the
       one-per-cycle select, from the MAC's own pulses. At least one cycle
       must carry two events of one side, at least one event must meet a
       full crossing FIFO, and the rise of ``DROPPED`` must equal the MAC
       events without a record plus the events of other sources without a
       record.
     - trace
   * - ``trace_offload_beside_capture``
     - A capture of 4,096 fill records fills the ring first. A capture of
       events alone is then armed beside traffic, and the first 512 ring
       positions are offloaded every 15 us while it runs. Each offload must
       return a prefix of the final capture, whose length lies between the
       ``WRITTEN`` values read before and after it, and zero words from there
       on, never a record of the earlier capture. The prefix lengths must
       differ between offloads.
     - trace
   * - ``trace_offload_mem_reset``
     - ``BROKEN`` must read 1 after power-up and 0 after the first arm. A
       capture with ``FILL`` set runs beside traffic, and ``mem`` is reset
       in its middle (abort code 9 expected). Afterwards ``BROKEN`` must
       read 1, ``WRITTEN`` must stay fixed below ``ISSUED`` and at or above
       its value before the reset, and an offload of every issued position
       must return records exactly below ``WRITTEN``, with no gap in their
       fill count, and zero words above it. A new capture must clear
       ``BROKEN`` and offload whole.
     - trace
   * - ``trace_sequence``
     - Three captures in mid-traffic around a marked block of three input
       frames. Stage A is the marked block's input frame event with
       ``COUNT_A`` 2, and the trigger its first output frame event. Every
       sequence register must refuse a write while armed and keep its
       value. With ``WINDOW`` 65,535 the trigger, ``START_INDEX`` and
       ``ISSUED`` must equal what a model of the sequence rules gives from
       the offloaded records in issue order, and ``CONTROL`` must read
       stage B with a count of 0. With ``WINDOW`` 200, which runs out
       between two frames, no trigger may fire, and ``CONTROL`` must read
       stage A with a count of 1. With ``SEQUENCE`` off and the sequence
       registers set so that they could never fire, the trigger must be the
       first matching record, as in release 1.0.
     - C1, C5
   * - ``conflict_counters``
     - During line-rate traffic of text, records, mixed and repeated blocks,
       ``SNAPSHOT`` is written every 2 to 9 us, with ``CLEAR`` in two writes
       of three, and all twelve counters are read through the bridge after
       each write. The testbench counts the three conditions of every lane
       from the lane's ``arb_*`` signals in every core cycle and applies the
       copy and restart rules of the lane specification. Every read must
       equal that count, after the traffic too, and the sums of the cleared
       periods plus the last copy must equal the count from the first
       ``CLEAR`` on. Every counter must count in at least one lane.
     - C4
   * - ``frame_buffer_overrun``
     - After one block is committed, every SDRAM burst is held while the
       host sends four 8 KB blocks. The receive side must start an abort
       only once at least 40 units (the 64-unit frame buffer less the
       largest frame) are taken, and after the release a status frame with
       code 10 must name the committed block. Every block then completes,
       once, and the whole ring comes back in credit.
     - code 10
   * - ``slot_error_flag``
     - The output frames of a block are lost, so its slot stays
       unacknowledged. Its descriptor's magic value is changed through the
       SDRAM access registers and the host asks for a resend. Bit 4 of the
       transmit ``STATUS`` register must be set and no output frame sent.
       The code-13 abort then makes the host tool skip the slot and submit
       the block again under a new number, which must clear the bit and
       deliver the block's data.
     - slot error
   * - ``last_ack_during_abort``
     - The bursts of a one-frame block are held after the frame is taken,
       the host asks for an abort, and the bursts are released once the
       abort runs. The status frame (code 11) must name the block before,
       ``in_commit`` must not move, and the host's resend must be compressed
       once.
     - code 11
   * - ``last_ack_sweep``
     - Twelve 40-byte blocks, each with its bursts held and released at a
       delay after the abort request starts that is bisected between 0 and
       1.6 us, so that the last acknowledge meets the abort decision. Both
       outcomes must occur. Each status frame must name the new block or
       the one before, the last committed block register must agree, and
       ``in_commit`` must move by exactly the block's two units once the host
       is done with it.
     - code 11
   * - ``link_loss_no_stream``, ``rx_reset_no_stream``
     - Link loss for 30 us (or an ``rx`` reset) before the first input frame
       after power-up, and again between a bad-FCS abort and the next
       stream's first frame. Each must give exactly one abort (code 7 or 8),
       a status frame naming the last committed block, unchanged ring
       pointers and a credit of the whole ring. The ``rx`` test also checks
       that the first start after power-up aborts nothing.
     - codes 7, 8
   * - ``sdram_late_refresh``
     - Traffic must leave ``ERRORS`` bit 0 clear. Refresh is then held. The
       bit must rise after seven to eight refresh intervals, no refresh may
       be issued meanwhile, the debt must be paid after the release at 75 us,
       the bit must stay until written with 1 and stay clear afterwards, and
       the SDRAM model must report the starved refresh exactly once.
     - late refresh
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
       1, and a refused read of a target the error word. Every
       writable register is written with the value it holds and read back,
       the SDRAM error flags are cleared, ``CYCLES`` must advance, a word is
       written and read in each of the three rings through the access
       registers, and an unknown opcode must answer header 0xFF with status
       5 and the opcode.
     - register map
   * - ``register_write_errors`` (``test_cover.py``)
     - After one block, every read-only register of the six targets (host
       port, engine with the lanes' conflict counters, trace, SDRAM, MAC
       transmit and receive) is written with the complement of its value.
       Each write must answer status 1, and the registers that hold still
       without traffic must read as before. The SDRAM access registers are
       written while an access waits with every burst held
       (``sdram_hold_requests``): each write must answer status 1 and change
       nothing, and the held access must write its own word. The five trace
       sequence registers must refuse a write while a capture is armed and
       keep their value, and take and read back the same write when it is
       not. A last block must come out afterwards.
     - register map
   * - ``first_access_after_reset`` (``test_cover.py``)
     - In mid-traffic each of ``core``, ``mem``, ``tx``, ``rx`` and ``usb`` is
       reset twice. After the first reset the probe register is written
       back to back until the write is taken and reads back. After the
       second it is read back to back until a read is taken, which must
       return the documented reset value, not the pattern (0 for ``usb`` and
       ``core``, 0xFFFF and 0x0200 for the MAC address registers of ``tx``
       and ``rx``, whose pattern is its reset value). Every
       answer in between must be the in-reset status with the error word,
       or for ``usb`` a lost command. The target port must accept nothing in
       reset, and the cycle of the first request it takes is logged. Every
       block must complete. Then the reset pin resets ``ref`` and every
       domain: identity reads must be lost or correct until one is
       answered, every domain must leave reset, and the SDRAM must run again
       and hold a word. The 2 us press keeps the LOCK outage far below
       54.6 us, so the SDRAM must run within 200 us of the pin, without the
       power-up wait. The SDRAM model must flag no command.
     - S2
   * - ``speed_100``
     - The PHY runs at 100 Mb/s (RXC at 25 MHz) from power-up. Two 8 KB
       incompressible blocks and a 100-byte block. ``LINK`` and the
       transmit ``STATUS`` must show 100 Mb/s, TXC must run at 25 MHz, every
       nibble must hold through the falling edge of TXC, every input frame
       must be committed, and consecutive full output frames of a block must
       start exactly 1,534 byte times apart (`Rate at 100 Mb/s`_).
     -
   * - ``speed_10``
     - The same at 10 Mb/s (RXC and TXC at 2.5 MHz) with a 100-byte and a
       300-byte block.
     -
   * - ``speed_change_midstream``
     - 3 us into the second frame of a 6,000-byte block the PHY cuts the
       frame, reports the link down and returns 30 us later at 100 Mb/s.
       Exactly one abort (code 7) must follow, its status frame must
       name the block before as the last committed and leave only after the
       link returns, and
       the host's new stream must complete at 100 Mb/s. No receive clock loss
       may be counted.
     - R3
   * - ``speed_change_link_up``
     - Once the input of a 6,000-byte and a 100-byte block has been sent,
       the PHY's in-band status changes from 1,000 to 100 Mb/s with the link
       up, 2 us into the second output frame. The PHY model decodes a frame
       at the speed at which it started. No abort and no status frame may
       follow, no frame from the prototype may be dropped for its FCS or
       break the RGMII rules, ``LINK`` and the transmit ``STATUS`` must show
       100 Mb/s, TXC must run at 25 MHz, no receive clock loss may be
       counted, and every block, with one more sent at the new speed, must
       match the model.
     - L5
   * - ``rx_clock_stop_autoneg``
     - 3 us into the second frame of a 6,000-byte block the PHY reports the
       link down, stops RXC 5 us later for 30 us and comes back at
       100 Mb/s. ``RX_CLOCK_LOSSES`` must rise by one, the abort register
       must count two aborts ending with code 8, exactly one status frame
       (code 8) must follow, naming a stream two above the one before, and
       every block must complete at 100 Mb/s.
     - L5
   * - ``phy_interrupt``
     - In-band status off, 1,000 Mb/s forced and MDIO polling on. In the
       second frame of a block the PHY loses the link in its management view
       and on the wire, after the frame in flight, and pulls its interrupt
       pin. A frame cut in the middle would abort with code 2 first, because
       with in-band status off the receiver judges it before MDIO reports
       the loss. A read of register 1 must
       be decoded within one MDIO frame (32.8 us) of the pin, ``LINK`` must
       show the link down within 131.1 us of it (RGMII MAC and Framing, "Link
       state"), and the link's return must give one status frame with code
       7 and the blocks must complete. The 10 ms bound of polling alone is
       not simulated, because one interval takes about 50 minutes of wall
       time.
     - L5
   * - ``link_down_limit_100``
     - At 100 Mb/s, a 12,000-byte incompressible block is output. Five times
       the in-band link-down status is placed so that the next back-to-back
       output frame would start 600, 480, 360, 240 and 120 ns after it, and
       the link returns 30 us later. No frame may start later than 546 ns
       after the first receive clock edge that samples the link down
       (specification, "Output delivery"), at least one frame must start
       after that edge, so that the latest start that the design allows is
       measured, and every block must match the model after the resends.
     - L5
   * - ``mdio_registers_and_link``
     - The MDIO PHY model answers at address 5. The host reads the PHY
       identifier, writes and reads back register 4, writes the read-only
       register 1, resets the PHY through register 0, has a second command
       refused while one runs, and reads 0xFFFF from an absent PHY. Then
       polling starts while the PHY's management view says link down and the
       in-band status says up. The first poll must take the link down
       (``LINK`` bits 0, 4 and 7 set, transmit ``STATUS`` bit 0 clear), no
       frame may leave for 100 us, and switching polling off must bring the
       link back with one status frame of code 7.
     -
   * - ``inband_down_wins``
     - The PHY's management link bit has latched a loss that has ended
       before polling starts. The first poll must leave the link up. Then
       the in-band status reports the link down while the last poll said up.
       The link must go down (``LINK`` bit 4 set, bit 7 clear), and the loss
       must abort exactly once.
     -
   * - ``rx_clock_stop``
     - RXC stops 4 us into the third frame of a 6,000-byte block, and the
       frame is dropped. From 12 us to 52 us after the stop the testbench
       reads six registers in turn. The host-port, engine and MAC transmit
       registers must answer OK and show the receive clock lost, and the
       receive target must answer the clock-stopped status. After RXC
       returns, ``rx`` must stay in reset for at least ``STABLE_CYCLES``
       of ``ref``, a status frame with code 8 must name the block before the
       partial one, ``RX_CLOCK_LOSSES`` must rise by one, and every block
       must complete.
     - R3
   * - ``usb_clock_stop``
     - The bridge clock stops for 40 us while output frames are sent. At
       least one frame must leave during the stop. The first register read
       after the stop must be answered no earlier than ``STABLE_CYCLES`` of
       ``ref`` after the clock returns, ``SCRATCH`` must read 0 after the
       ``usb`` reset, and every block must complete without an abort.
     -
   * - ``pll_lock_loss``
     - ``pll_unlock`` is held for 20 us, starting 4 us into the third frame
       of a 6,000-byte block. The register bus must answer throughout:
       ``CLOCK_STATUS`` with the lock bit clear and the three clock-stopped
       bits set, the engine target with the clock-stopped status and the
       MAC receive target OK. ``core``, ``mem`` and ``tx`` must stay in reset
       for at least the 10 us lock wait after the PLL restarts,
       ``PLL_LOCK_LOSSES`` must read 1, the SDRAM model must flag no command,
       and every block must complete, with the stream aborted by code 9.
     - R3
   * - ``pll_lock_loss_10us``, ``pll_lock_loss_100us``
     - A capture is armed, and 4 us into the third frame of a 6,000-byte
       block the PLL is held for 10 us or 100 us. Exactly one status frame
       may follow, with code 9 or 14, and the host must see that one abort,
       which the abort register must also hold. The SDRAM model must see
       one clock outage. After 10 us it must keep its contents. After
       100 us it must lose them once, the first command must come at least
       200 us after the clock returns, eight refreshes must precede the mode
       register, and the trace ``CONTROL`` must show ``BROKEN`` once ``core``
       is back. Every block must match the model, under the number that the
       host tool last gave it, the whole ring must come back in credit, and
       two more blocks must complete.
     - L3

Measured first access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host port refuses an access while the target domain is in reset, so an
access from the host can reach a target port only some cycles after the
release. The testbench watches the target port of the probe register and
reports the cycle of the first accepted request after the release, and it
fails if the port accepts a request while its domain is in reset.

Rate at 100 Mb/s
~~~~~~~~~~~~~~~~

A full frame carries 1,472 payload bytes in 1,534 bytes of wire time: 8 of
preamble and SFD, 14 of MAC header, 24 of block header, 1,472 of payload, 4
of FCS and the 12-byte gap. At 100 Mb/s a byte takes 80 ns, so the wire
allows at most 12.5 MB/s x 1,472 / 1,534 = 11.995 MB/s of payload in each
direction (1.1995 MB/s at 10 Mb/s). ``speed_100`` takes the start of every
frame from the PHY model. On the input side the PHY model sends back to
back, so the test checks that every frame was committed. On the output side
the slots of a block are complete before their first frame leaves, so
consecutive full frames of one block must start exactly 2 x 1,534 TXC
periods apart, with the TXC period taken from the oscillator's offset. Any
longer interval would be idle time that the transmit side added. An
interval with a credit or status frame in it is left out.

Release 1.2 tests
~~~~~~~~~~~~~~~~~

The tests below check the knobs, the maintenance mode, the image
identification, the trace ring across laps and the recovery cases of
release 1.2 from their specifications. The scans are those of the host tool:
``tb/top/knobs.py`` runs the generators of ``dflhost.bench`` (Host Tool,
Driving the scans from a testbench) with the board's own bridge and PHY
models behind them, so the scan logic, its pass criteria and its window
choice are exactly what the command line runs. The scans are limited for
simulation, the receive scan to every fourth tap with two probes per setting
and the SDRAM scan to every eighth phase on both edges.

A trace lap of 8,388,608 records takes 0.67 s at the full rate, which the top
level cannot simulate. The wrap tests therefore write the front end's
simulation-only ``arm_index`` register before they arm (Trace Unit, Reaching a
wrap in simulation), so that the capture starts 3,000 records before the end
of the ring and wraps within about 240 us with ``FILL`` set. The tests compare
only the positions that the capture wrote. This leaves unchecked the first
lap below that start, the carries of the issued count and of the writer's
burst address over a whole lap, a lap of refresh and arbitration beside the
capture, the fill count and ``TIME_HIGH`` over a lap, and the netlist, which
has no such register.

The sequence model of ``test_trace_sequence.py`` judged only triggers more
than 64 cycles from the end of the window, because records carry their
stamps and the window counts issue cycles. With ``FILL`` set every slot
issues a record and a fill record is stamped with its issue cycle, so the
issue cycle of every record follows from the fill records, and the model now
applies the window by issue cycle and the 63-cycle stamp compare of the trace
specification. It fails when a slot was held (``OVERFLOW`` rose), because the
issue cycles are then unknown.

Each result below names the commit that ran it, with its wall time on a
machine shared with other simulations and its simulated time. The commits
up to ``1439f54`` carry the RTL of ``main`` as merged in ``fefb6d9`` and
differ only in the testbench and its board models. ``94d4cfd`` and later
carry the RTL merged in ``94d4cfd``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16 12

   * - Test
     - What it checks
     - Specification
     - Result
   * - ``identification`` (``test_bringup.py``)
     - IDENTITY, VERSION 0x0001_0104 and SOURCE_HASH through the bridge.
       ``flow/source_hash.py`` must print the value that the specification's
       rule gives for the checkout (SHA-256 over path, zero byte, length and
       content of every file under ``rtl`` and ``constraints``), the register
       must equal it, and a write to it must be refused.
     - USB Bridge, Host port registers
     - pass on ``e8c6890`` (11 s, 39 us)
   * - ``rx_scan_moved_window`` (``test_bringup.py``)
     - Receive window moved to 48 to 123 taps (``rx_shift_ns`` 1.1). At the
       reset value 42 two probes of the host tool's scan must get no answer and
       the PHY model must have mis-sampled them. The host tool's ``rx_scan``
       over every fourth tap must find a window within four taps of the board's
       at both ends and set a tap within four of its middle, which ``RX_DELAY``
       must read as target and reached. Traffic must then match the model.
     - Run-Time Knobs, Receive delay; Host Tool, Receive delay scan
     - pass on ``e8c6890`` (260 s, 781 us)
   * - ``rx_delay_survives_resets`` (``test_bringup.py``)
     - The same scan, then a link and receive clock loss of 40 us, an ``rx``
       reset, a ``mem`` reset and a 10 us PLL lock loss. After each,
       ``RX_DELAY`` must read the scanned setting as target and reached, not
       stepping, the DELAYF models must hold a tap inside the board's window,
       and traffic must match the model (design-review row B1).
     - Run-Time Knobs, Resets and requests that meet
     - pass on ``e8c6890`` (384 s, 1,257 us)
   * - ``sdram_round_trip_band`` (``test_bringup.py``)
     - SDRAM traces 1.0 ns longer each way, a round trip 2.0 ns longer (row
       B4), which lies in the band of 2.927 to 3.979 ns that the budget says no
       setting covers. The host tool's short pattern test must fail at phase 0
       on edge 0, and its ``sdram_scan`` over every eighth phase on both edges,
       through maintenance, must find no passing setting, put back phase 0 on
       edge 0 and leave maintenance.
     - Run-Time Knobs, Maintenance mode; External Interface Timing, SDRAM knob;
       Host Tool, SDRAM phase scan
     - pass on ``07502c3`` (843 s, 3,123 us)
   * - ``sdram_scan_moved_window`` (``test_bringup.py``)
     - SDRAM traces 2.0 ns longer each way, a round trip of 5.0 ns, which the
       budget passes on edge 1 at phases 5 to 9 only. The short pattern test
       must fail at phase 0 on edge 0. The host tool's ``sdram_scan`` over
       every eighth phase on both edges must pass exactly the scanned settings
       in that window, choose one of them on edge 1 and leave maintenance.
       Traffic must then match the model with no new SDRAM model error, and the
       setting must survive a ``mem`` reset and a 10 us lock loss (row B1),
       with traffic after each.
     - Run-Time Knobs, SDRAM clock phase, Capture edge, Maintenance mode; Host
       Tool, SDRAM phase scan
     - fail on ``07502c3`` (879 s, 3,229 us): the scan passed phase 8 on edge 1
       alone, chose it and traffic matched, then the SDRAM status read after
       the ``mem`` reset answered status 2, because the test did not wait for
       the reset to start. Fixed in ``387735a``, not run again
   * - ``maintenance_drops_spool`` (``test_maintenance.py``)
     - Maintenance entered with three slots unacknowledged, three committed
       blocks held from the engine and a done capture never offloaded (row B2).
       ``ABORT`` must read code 14, the capture ``BROKEN``, spool ports 0 to 5
       down with the access port up. Two phase steps (2 and back to 0) must
       each restart the SDRAM model and pass the host tool's short pattern
       test, with no spool port up. After the leave the ports must come up, the
       capture still read broken, exactly one status frame with code 14 must
       name the last committed block with the stream raised by one, the whole
       ring must come back in credit and every block, the lost ones submitted
       again, must match the model.
     - Run-Time Knobs, Maintenance mode; MAC, SDRAM contents loss
     - pass on ``1439f54`` (573 s, 2,020 us)
   * - ``phase_write_outside_maintenance`` (``test_maintenance.py``)
     - Four ``SDRAM_PHASE`` writes outside maintenance during traffic must each
       answer status 0x01 and change nothing, maintenance must stay off, the
       controller must not restart, and the traffic must match the model.
     - Run-Time Knobs interface, Registers
     - pass on ``94d4cfd`` (87 s, 322 us). On ``e8c6890`` it failed on the
       power-up abort of ``fefb6d9`` alone (Known gaps)
   * - ``knob_write_while_stepping`` (``test_maintenance.py``)
     - ``RX_DELAY`` written with 60 while it steps from 42 to 100 past 70: the
       target must read 60 at once, the delay must turn round without going
       more than two taps beyond the value read before the write, and the cells
       must end at 60. In maintenance, ``SDRAM_PHASE`` written with phase 8 on
       edge 1 while it steps to 20: the target and the edge in use must follow
       at once and the phase must settle at 8. ``MAINTENANCE`` written with 0
       while the phase steps back to 0: maintenance must end at once with the
       ports still held, a later phase write must be refused, and the ports
       must come up after the steps and the power-up. Traffic and the short
       pattern test must pass afterwards.
     - Run-Time Knobs, Resets and requests that meet
     - pass on ``1439f54`` (252 s, 897 us)
   * - ``trace_wrap_late_trigger`` (``test_wrap.py``)
     - A capture with ``FILL`` set starts 3,000 records before the end of the
       ring beside traffic and triggers on the output frame of a block sent
       after ``WRAPPED`` was read (rows B3, B5). Once done, ``WRAPPED`` must be
       set, the trigger must lie at a position after the wrap with
       ``POST_COUNT`` records after it, every written position from the start
       across the end of the ring must be a record, the fill count must run on
       without a gap, every record must match an event seen at the unit ports
       and every event of the span must have a record unless ``DROPPED`` rose.
       The host tool's labels from the registers must mark exactly the
       ``PRE_COUNT`` records before the trigger as pre-trigger.
     - Trace Unit, Ring across laps; USB Bridge, trace offload
     - pass on ``94d4cfd`` (201 s, 720 us)
   * - ``trace_wrap_offload_armed`` (``test_wrap.py``)
     - A wrapped capture with ``FILL`` set is offloaded while armed beside
       line-rate traffic that is still running when the offload ends (row B3).
       The earlier lap must come back as zero words, the current lap as records
       up to a clip between the ``WRITTEN`` values read before and after, and
       zero words above it. Once stopped, every written position must be a
       record, the fill count must run on, and the armed offload must equal the
       stopped one below its clip.
     - Trace Unit, Offload; USB Bridge, trace offload
     - pass on ``94d4cfd`` (315 s, 998 us)
   * - ``trace_sequence_window_end`` (``test_trace_sequence.py``)
     - Stage A on the first input frame of a three-frame block and stage B on
       its next, with ``FILL`` set. The distance of the frames in issue cycles
       is taken from a capture without a window, then captures with ``WINDOW``
       at that distance, one above it and four either side must each trigger
       where the sequence model, applying the window by issue cycle, says, or
       not at all. At least one capture must have a stage-B event within 64
       cycles of the window's end.
     - Trace Unit, Sequenced trigger
     - pass on ``727eef6`` (302 s, 1,172 us)
   * - ``slot_restart_while_stopped`` (``test_recovery.py``)
     - A slot error is opened at a block whose output the host dropped, with
       the host's skips held back. A resend request and then a ``tx`` reset
       while the reader is stopped there must neither count the error again nor
       abort the stream, the reader must stop at the same block, no output of
       that block may leave, and any status frame must repeat code 13 with that
       block. The skip then lets output go on, and every block must match the
       model.
     - MAC, Slot errors
     - pass on ``94d4cfd`` (150 s, 511 us)
   * - ``skip_then_ack_in_crossing`` (``test_recovery.py``)
     - Two blocks left unacknowledged ahead of a bad slot. With the acknowledge
       crossing held through the harness input ``ack_hold``, a skip of the
       error block and an acknowledge naming it are sent and then released
       together. The skip must be taken (slot error flag clear, no output of
       the block) and then the acknowledge must free the two slots
       (``UNACKED_BLOCK`` reads the error block), with no abort and no new slot
       error. From the release to the end of the test no status frame may
       leave, and the abort count, the stream and ``TX_SLOT_ERRORS`` must not
       change. No output frame may arrive twice, except those of the two
       blocks that the resend opening the error sends again, which may arrive
       twice.
     - MAC, Slot errors
     - pass in the release 1.4 run (79 s, 403 us)
   * - ``contents_loss_rx_stopped`` (``test_recovery.py``)
     - Three blocks committed and held, the receive clock stopped, then a 100
       us lock loss. For 60 us after the SDRAM power-up with the clock still
       stopped no output frame may leave and the engine may dispatch nothing,
       and from then on the engine's ``in_commit_core`` must equal
       ``in_free_core`` in every core cycle until the receive side has rewound.
       When the clock returns exactly one status frame must follow, code 14
       with the stream raised by one and the last committed block, the abort
       count must rise by one, ``in_write`` and ``in_commit`` must equal
       ``in_free``, and every block must complete with the whole ring back in
       credit.
     - MAC, SDRAM contents loss
     - pass on ``94d4cfd`` (238 s, 1,018 us). On ``e8c6890`` it failed with two
       status frames, code 14 on stream 1 and then on stream 2
   * - ``contents_loss_during_drain`` (``test_recovery.py``)
     - A receive buffer overrun (code 10) is held draining by stalling every
       SDRAM burst, and maintenance is entered. ``in_write`` and ``in_commit``
       must be set to ``in_free`` while the drain still waits, and after the
       leave the host must see one status frame, code 14 with the stream raised
       by one, and one abort in all.
     - MAC, Aborts (contents loss merged into a drain)
     - fail on ``94d4cfd`` (521 s, 2,019 us): 20 us after the entry, with the
       drain held, ``in_write`` read 0x00032 against ``in_free`` 0x00000
       (``in_commit`` 0x00000). The end was as specified, one status frame with
       code 14 and one abort
   * - ``in_commit_rewind`` (``test_recovery.py``)
     - Three committed blocks held from the engine when maintenance is entered.
       ``in_write`` and ``in_commit`` must equal ``in_free`` and the last
       committed block must stay, the engine's ``in_commit_core`` must equal
       ``in_free_core`` in every core cycle from the entry until 20 us after
       the leave, the engine must dispatch none of the lost blocks, and every
       block must complete.
     - MAC, SDRAM contents loss
     - pass on ``94d4cfd`` (282 s, 1,018 us)

Receive resets and restarts after a skip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests below check two rules of the MAC specification at the pins and
registers. After an ``rx`` reset, "the receive report shows the coming abort
as in progress, so the framer sends no status frame of the old stream ahead
of it" (Kept registers), "one status frame covers both" (Framer), and the
length of a credit frame "is the cumulative credit of that stream"
(Specification, Framing). The slot error registers are kept because "a
restart must neither count a known bad slot again nor lose the host's skip"
(Kept registers), and the stream that the host opened after the code-13
status frame "is not aborted again" (Slot errors).

The ``rx`` reset tests count a credit frame as failing when its credit lies
below that of an earlier credit or status frame of the same stream. No test
provokes a credit frame of the old stream during the abort's wait, so that
check was seen to fail only on a made-up frame list with credit 0 after
524,288 on one stream.

The slot tests hold every acknowledge of the host from the start, so that no
acknowledge frees the bad slot before the test's own frames. Every test here
runs in ``make top-tb-full``, and the four that stop the receive clock or
reset ``rx`` in three streams start first, with the other long tests. You
can run one alone with ``--tests``, for example
``--tests skip_then_resend``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16 12

   * - Test
     - What it checks
     - Specification
     - Result
   * - ``rx_reset_status_order`` (``test_recovery.py``)
     - An ``rx`` reset with no stream open, then three streams of six 4 KB
       blocks with an ``rx`` reset 40, 90 and 140 us after the start of each,
       each stream completed before the next. After each reset the only
       status frame must carry code 8 and the stream raised by one. No credit
       frame of the run may carry less credit than an earlier credit or
       status frame of its stream.
     - MAC, Kept registers and Framer; Framing
     - pass in the release 1.4 run (326 s, 1,377 us)
   * - ``lock_loss_rx_stopped_status`` (``test_recovery.py``)
     - A stream of six 4 KB blocks, the receive clock stopped 90 us into it
       and a 100 us PLL lock loss that loses the SDRAM contents. When the
       clock returns exactly one status frame may follow, code 14 with the
       stream raised by one, the abort count must rise by one, no credit
       frame may fall, and every block must complete.
     - MAC, SDRAM contents loss and Kept registers
     - pass in the release 1.4 run (191 s, 1,038 us)
   * - ``maintenance_rx_stopped_status`` (``test_recovery.py``)
     - The same, with the contents lost by entering and leaving maintenance
       while the receive clock is stopped, which resets no domain, and with
       the engine free to take blocks throughout.
     - MAC, SDRAM contents loss and Kept registers
     - pass in the release 1.4 run (161 s, 731 us)
   * - ``maintenance_rx_stopped_held`` (``test_recovery.py``)
     - The same, with dispatch held from before the stream until the status
       frame is in, so that the engine reads nothing of the lost ring.
     - MAC, SDRAM contents loss and Kept registers
     - pass in the release 1.4 run (162 s, 732 us)
   * - ``skip_then_resend`` (``test_recovery.py``)
     - Eight blocks of 939 bytes, the slot descriptor of block 3 spoilt as it
       is written and every acknowledge of the host held. The status frame
       must carry code 13, the stream raised by one and offset 3, with
       ``TX_SLOT_ERRORS`` at 1. The host's skip of block 3 (length 939) is
       sent, and once the output of block 4 is in, a resend naming block 3.
       Within 100 us the output of block 4 must come again, and
       ``TX_SLOT_ERRORS``, the stream and the abort count must not change,
       with no status frame and no output of block 3. With the acknowledges
       released every block must then complete, and no output frame may
       arrive twice except those that had arrived before the resend.
     - MAC, Kept registers and Slot errors
     - pass in the release 1.4 run (85 s, 373 us)
   * - ``resend_skip_ack_back_to_back`` (``test_recovery.py``)
     - The same slot error. A resend naming block 3, the skip and an
       acknowledge naming block 3 are sent back to back while the harness
       input ``ack_hold`` holds the acknowledge crossing, and released 2 us
       later, so that the skip crosses first. The checks are those of
       ``skip_then_resend``.
     - MAC, Kept registers and Slot errors
     - pass in the release 1.4 run (80 s, 372 us)

Ring pointer and restart tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests below check at the pins, the registers and the engine's ports
that the ring pointers restart with a reset of ``ref``, that the engine reads
nothing beyond the committed ring at a contents loss, that a bad-record
restart waits for the spool ports to go quiet, and that a contents loss
leaves no bad-record abort waiting in the engine. The rewind sweep runs in
the engine testbench, because the pins cannot place a rewind a given number
of cycles before the spool ports return. You run it with
``make engine-rewind`` (Engine, "Verification"), and CI runs it too.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16 12

   * - Test
     - What it checks
     - Specification
     - Result
   * - ``reset_pin_ring_pointers`` (``test_reset_pin.py``)
     - A stream of four blocks of 500 to 3,500 bytes is compressed and
       acknowledged, and the reset pin is then held low for 1 us, for 13 us
       on the second round and for 30 us on the third. After power-up and
       after each press, once the domains and the SDRAM run again, the
       engine's ``IN_READ``, ``IN_FREE``, ``OUT_RESERVE`` and ``OUT_DONE``
       and the MAC's ``IN_WRITE``, ``IN_COMMIT``, ``OUT_FREE`` and
       ``OUT_DONE`` must read 0, the last committed block 0xFFFF_FFFF, and
       the first credit frame must grant the whole ring of 2^19 units. A new
       host session, begun at the release of the pin so that it takes that
       first credit frame, sends the next stream, whose blocks must match the
       model.
     - Clocks and resets; Clock and Reset Plan, Ring pointers
     - pass in the release 1.4 run (231 s, 1,138 us)
   * - ``maintenance_blocks_in_flight`` (``test_maintenance.py``)
     - Twelve blocks of 100 to 3,000 bytes are sent back to back, the host
       holds its input 100 us later, and maintenance is entered while the
       engine's ``IN_READ`` lies beyond ``IN_FREE``, then left 30 us later.
       The host must get exactly one status frame, with code 14, the stream
       raised by one and the last committed block. The engine must take no
       read of a unit at or beyond its ``in_commit`` input, which the test
       watches in every core cycle. Every block whose output had not arrived
       must come back after the host sends it again, and the whole ring must
       come back in credit.
     - Knobs, Resets and requests that meet; MAC, Streams and aborts
     - pass in the release 1.4 run (226 s, 1,020 us)
   * - ``make engine-rewind``
     - 630 trials, each with three blocks in flight, a bad record and one
       block after it. Both spool ports go down for 6 to 35 cycles after
       ``record_abort`` rises, and ``in_commit`` is rewound to
       ``record_unit`` from 8 cycles before to 12 cycles after they return.
       No read may be taken while ``pointers_valid`` is low, nothing may be
       in flight on either port when the data path restarts, no unit may be
       read again while its first request is in flight, and every trial must
       end within 100,000 cycles with slots equal to ``dflc compress``.
       Then 540 trials drop both ports with ``ring_lost`` high 1 to 1,600
       cycles after ``record_abort`` rises, for 6 to 35 cycles, and lay the
       records again from ``in_free``. ``record_abort`` must be low from the
       cycle after ``ring_lost`` rises, the slots must equal the model, and
       a later bad record must raise ``record_abort`` again at its own unit.
     - Engine, Errors
     - pass in the release 1.4 run (1,170 trials, 12.4 s of simulation);
       the contents-loss trials fail with ``ring_lost`` held low
   * - ``record_abort_contents_loss`` (``test_recovery.py``)
     - Four blocks of 100, 3,000, 3,000 and 300 bytes are sent, and one bit
       of the magic value of the fourth descriptor is flipped as it is
       written. The receive clock stops as the engine's read of that
       descriptor is taken, so the receive side cannot take the code-12
       abort. Maintenance is entered 10 us after bit 2 of the engine's
       ``STATUS`` sets and left 20 us after the entry, and the host sends
       nothing in between. When the clock returns, exactly one status frame
       must follow, with code 14, the stream raised by one and the fourth
       block, and ``STATUS`` bit 2 must be clear when it is in. The host then
       sends the lost blocks again and four more, the second of them spoilt
       the same way. Within 1 ms exactly one code-12 status frame must name
       the first of the four on the next stream, the host must see no other
       abort, and every block must match the model.
     - Engine, Errors; Knobs, Resets and requests that meet; MAC, Streams
       and aborts
     - pass in the release 1.4 run (219 s, 1,020 us)
   * - ``record_abort_contents_loss_rx_reset`` (``test_recovery.py``)
     - The same, with the receive clock running and ``rx`` held in reset
       instead. The four blocks are committed with dispatch held. A write to
       ``RESET_CONTROL`` every microsecond then restarts the ``rx`` reset
       pulse before dispatch is released, and the writes stop where the
       clock would return. The test fails as not reached if the MAC's
       ``rx`` reset is released while it is held.
     - Engine, Errors; Knobs, Resets and requests that meet; MAC, Streams
       and aborts
     - pass in the release 1.4 run (232 s, 1,019 us)

Both ``record_abort_contents_loss`` tests reach their case by design, not by
chance. The host drops every output frame of the first four blocks, so after
the loss it sends all four again, although the first is complete and
``in_free`` lies beyond its record. The resent records therefore lie as far
beyond the old ones as ``in_free`` lies beyond the start of the first
record, and with these sizes none ends at ``record_unit``, where the
four-cycle check of the rewind would end the engine's wait. The test
computes where each resent record ends from ``IN_COMMIT`` after the loss and
watches ``in_commit_core`` in every core cycle from the entry on. It fails
with the case not reached if a record ends at ``record_unit`` or
``in_commit_core`` rests there for four cycles. It logs ``record_unit``,
``record_block``, ``in_commit_core`` and ``in_free_core`` at the entry.

Crossing reset tests
~~~~~~~~~~~~~~~~~~~~

The tests below reset one side of a handshake crossing while a request of
that crossing is in flight, and check that nothing is lost or taken twice.
Each watches the crossing's launch, take and reset flags through the
simulator and fails as not reached unless a reset met a request in flight.
The transmit report crosses every few ``rx`` cycles, so a ``tx`` reset lands
on one in flight only about once in ten, and both report tests go on
resetting ``tx`` until three have landed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16 12

   * - Test
     - What it checks
     - Specification
     - Result
   * - ``record_request_rx_clock_loss`` (``test_crossing_resets.py``)
     - Three trials of four blocks of 1 to 3,000 bytes, the magic value of
       the fourth record spoilt as it is written. The receive clock stops at
       the SDRAM read of that record and stays stopped 14 us, then 45 us,
       past the 10 us loss limit. In the third trial ``rx`` is reset
       through ``RESET_CONTROL`` while the clock is stopped. The host holds
       its input until a status frame comes. A code-8 frame followed by a
       code-12 frame, or the code-12 frame alone, must name the block before
       the record two streams on, the abort count must rise by two,
       ``STATUS`` bit 2 must clear, and every block, the bad one sent again,
       must match the model once, with the whole ring back in credit. A
       trial fails as not reached unless the record crossing was reset
       between the launch of the request and its take.
     - MAC, Bad input records; Clock and Reset Plan
     - pass on the RTL of the release 1.4 run (246 s, 1,020 us)
   * - ``tx_reset_report_zeros_slot`` (``test_crossing_resets.py``)
     - Ten blocks of 1 to 2,000 bytes, the slot descriptor of the fourth
       spoilt as it is written. After the code-13 status frame the host
       holds its skip, and ``tx`` is reset through ``RESET_CONTROL`` at drawn
       gaps, up to 60 times, until three resets have met a transmit report
       in flight. After each, no new abort may run, ``SLOT_ERROR`` must stay
       1, and any status frame must repeat code 13 for the same block on the
       same stream. The skip is then sent, and every block must come back
       with one abort in all.
     - MAC, Kept registers and Slot errors
     - pass on the RTL of the release 1.4 run (256 s, 1,020 us)
   * - ``tx_reset_report_zeros_loss`` (``test_crossing_resets.py``)
     - Maintenance entered and left with nothing in flight gives one code-14
       frame. Streams of 40 blocks of 1 to 4,000 bytes then run with ``tx``
       reset every 12 to 40 us, up to 80 times, until three resets have met
       a transmit report in flight. No abort may follow the code-14 one,
       every block must come back, and the whole ring must come back in
       credit. The top level's check that ``in_commit_core`` never falls
       while the engine runs also stops the run.
     - MAC, Kept registers and Streams and aborts
     - pass on the RTL of the release 1.4 run (520 s, 2,019 us)

On commit ``b887265`` (the RTL of release 1.3) all three failed. The record
test got one code-8 frame naming the bad block, with ``STATUS`` still 0x7
and no code-12 frame within 300 us. The slot test saw the first landed
report carry a loss count and a slot error count of 0, and two new code-13
aborts followed. In the loss test the 22nd ``tx`` reset landed and the top
level stopped the run with ``in_commit_core fell from 0x0049a to 0x003c8
while the engine ran``.


How the first three tests failed on the RTL of release 1.2 is in the run
record "Defects of Release 1.2 and Their Tests", and how the two
``record_abort_contents_loss`` tests and the contents-loss trials failed
before the engine took ``ring_lost`` is in the run record "A Waiting
Bad-Record Abort at a Contents Loss". No test here presses the
reset pin during the PLL relock of an earlier press, or enters maintenance
at more than one point of a stream, and the rewind sweep runs in the ASIC
wrapper view only, with one seed and 10 % random stalls.

Trace event codes
~~~~~~~~~~~~~~~~~

Every code of the event table in :doc:`interface/trace` is provoked by a
top-level test, which checks its record against the event that the
testbench saw at the unit's port. The SDRAM port wait and the lane input
wait are provoked by a stall of the SDRAM controller through the harness
input ``sdram_hold_requests``, so ``trace_event_codes`` and
``trace_lines_up`` cannot run on the netlist. Whether traffic at the pins
alone can make either wait was not tried. Every other code comes from
traffic, link changes and register commands at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Source
     - Code
     - Event
     - Provoked by
   * - 1
     - 1
     - block dispatched to a lane
     - ``trace_event_codes``, ``trace_lines_up``
   * - 1
     - 2
     - block released to the transmit side
     - ``trace_event_codes``, ``trace_lines_up``
   * - 1
     - 3
     - lane input wait of 255 cycles
     - ``trace_event_codes``, ``trace_lines_up`` (SDRAM requests held for 30 us)
   * - 2
     - 1
     - stream aborted
     - ``trace_event_codes`` (bad FCS, link loss)
   * - 2
     - 2
     - block committed
     - ``trace_event_codes``
   * - 2
     - 3
     - transmit restart
     - ``trace_event_codes`` (link return)
   * - 2
     - 4
     - link change
     - ``trace_event_codes`` (down, then up)
   * - 2
     - 5
     - input frame accepted
     - ``trace_event_codes``, ``trace_sequence``
   * - 2
     - 6
     - acknowledge frame received
     - ``trace_event_codes``
   * - 2
     - 7
     - input frame rejected
     - ``trace_event_codes`` (bad FCS, and a frame of the aborted stream)
   * - 2
     - 8
     - output frame started
     - ``trace_event_codes``, ``trace_sequence``
   * - 2
     - 9
     - credit frame started
     - ``trace_event_codes``
   * - 2
     - 10
     - status frame started
     - ``trace_event_codes``
   * - 3
     - 1
     - refresh issued
     - ``trace_event_codes``, ``trace_capture_offload``
   * - 3
     - 2
     - spool port wait of 1,024 cycles
     - ``trace_event_codes`` (SDRAM requests held for 30 us)
   * - 4
     - 1
     - command taken
     - ``trace_event_codes``, ``trace_capture_offload``
   * - 4
     - 2
     - offload reply finished
     - ``trace_event_codes`` (offload inside the capture)
   * - 8 to 11
     - 1 to 5
     - lane block start, end, input wait, token wait, encoded length
     - ``trace_event_codes`` (each lane), ``trace_lines_up``
   * - 15
     - 0
     - fill record
     - ``trace_full_rate``, ``trace_offload_mem_reset``

Results
-------

Release run
~~~~~~~~~~~

The release 1.4 run of commit ``4a5ff50`` (run record "Release 1.4") ran the
whole set with ``make top-coverage`` in the line-coverage build, seven tests
at a time, from a clean checkout. All 91 runs passed, and the lines of the
RTL are covered to 98.3 % (2,316 of 2,356 points). The runs with the longest
simulated time started first. The two ``formal_replay`` runs are the spool
counterexamples of ``tests/cases/formal``.

The three crossing reset tests, ``held_transfer_tx_resets`` and the transfer
check were committed after the release commit, so this set does not hold
them. The whole set of 95 tests with them ran twice on the release RTL: with
the testbench of commit ``8240072`` in the plain Verilator build, and with
``make top-coverage`` from a clean checkout of ``c0f357d`` in 1,772 s,
thirteen tests at a time. All 95 passed both times, and the coverage run
reached the same 98.3 % (2,316 of 2,356 points).

.. list-table:: Top-level set, release 1.4 run
   :header-rows: 1
   :widths: 46 10 14 12

   * - Test
     - Result
     - Simulated (us)
     - Wall (s)
   * - ``phy_interrupt``
     - pass
     - 1,473
     - 618
   * - ``speed_10``
     - pass
     - 1,033
     - 177
   * - ``stalled_partial_block``
     - pass
     - 2,169
     - 810
   * - ``link_down_limit_100``
     - pass
     - 3,686
     - 915
   * - ``slot_write_before_read``
     - pass
     - 809
     - 224
   * - ``trace_full_rate``
     - pass
     - 2,668
     - 1,043
   * - ``credit_frame_lost``
     - pass
     - 3,132
     - 1,059
   * - ``bad_input_record``
     - pass
     - 1,018
     - 280
   * - ``abort_credit_restart``
     - pass
     - 4,020
     - 1,287
   * - ``link_loss_frame20``
     - pass
     - 4,018
     - 1,291
   * - ``trace_sequence``
     - pass
     - 1,624
     - 411
   * - ``trace_losses``
     - pass
     - 1,272
     - 317
   * - ``sdram_round_trip_band``
     - pass
     - 1,327
     - 295
   * - ``trace_event_codes``
     - pass
     - 1,421
     - 343
   * - ``sdram_scan_moved_window``
     - pass
     - 1,658
     - 377
   * - ``rx_scan_moved_window``
     - pass
     - 781
     - 186
   * - ``knob_write_while_stepping``
     - pass
     - 497
     - 117
   * - ``contents_loss_rx_stopped``
     - pass
     - 1,018
     - 192
   * - ``maintenance_drops_spool``
     - pass
     - 1,020
     - 239
   * - ``rx_delay_survives_resets``
     - pass
     - 1,269
     - 297
   * - ``trace_wrap_late_trigger``
     - pass
     - 720
     - 164
   * - ``trace_sequence_window_end``
     - pass
     - 1,172
     - 260
   * - ``reset_pin_ring_pointers``
     - pass
     - 1,138
     - 231
   * - ``maintenance_blocks_in_flight``
     - pass
     - 1,020
     - 226
   * - ``maintenance_rx_stopped_status``
     - pass
     - 731
     - 161
   * - ``lock_loss_rx_stopped_status``
     - pass
     - 1,038
     - 191
   * - ``maintenance_rx_stopped_held``
     - pass
     - 732
     - 162
   * - ``basic``
     - pass
     - 428
     - 92
   * - ``record_abort_contents_loss``
     - pass
     - 1,020
     - 219
   * - ``truncated_frame``
     - pass
     - 372
     - 79
   * - ``bad_fcs_last_frame``
     - pass
     - 442
     - 100
   * - ``stalls``
     - pass
     - 577
     - 130
   * - ``rx_reset_status_order``
     - pass
     - 1,377
     - 326
   * - ``out_of_sequence_frame``
     - pass
     - 452
     - 109
   * - ``reset_core_midtraffic``
     - pass
     - 435
     - 99
   * - ``record_abort_contents_loss_rx_reset``
     - pass
     - 1,019
     - 232
   * - ``reset_mem_midtraffic``
     - pass
     - 435
     - 104
   * - ``reset_tx_midtraffic``
     - pass
     - 410
     - 95
   * - ``reset_rx_midtraffic``
     - pass
     - 415
     - 93
   * - ``reset_usb_midtraffic``
     - pass
     - 402
     - 90
   * - ``identification``
     - pass
     - 39
     - 8
   * - ``formal_replay:tests/cases/formal/spool/stale_commit.txt``
     - pass
     - 248
     - 50
   * - ``core_reset_register_access``
     - pass
     - 397
     - 86
   * - ``core_reset_between_blocks``
     - pass
     - 493
     - 107
   * - ``formal_replay:tests/cases/formal/spool/lost_block_credit.txt``
     - pass
     - 372
     - 77
   * - ``output_resend_after_link``
     - pass
     - 498
     - 108
   * - ``drifting_clocks``
     - pass
     - 452
     - 103
   * - ``held_data_planted``
     - pass
     - 233
     - 45
   * - ``register_map``
     - pass
     - 306
     - 58
   * - ``register_write_errors``
     - pass
     - 444
     - 87
   * - ``first_access_after_reset``
     - pass
     - 454
     - 94
   * - ``conflict_counters``
     - pass
     - 779
     - 175
   * - ``rx_clock_stop``
     - pass
     - 583
     - 115
   * - ``usb_clock_stop``
     - pass
     - 480
     - 103
   * - ``speed_change_midstream``
     - pass
     - 1,397
     - 224
   * - ``mdio_registers_and_link``
     - pass
     - 1,194
     - 240
   * - ``trace_lines_up``
     - pass
     - 1,294
     - 285
   * - ``inband_down_wins``
     - pass
     - 1,195
     - 237
   * - ``pll_lock_loss``
     - pass
     - 578
     - 116
   * - ``speed_100``
     - pass
     - 2,599
     - 378
   * - ``slot_error_flag``
     - pass
     - 429
     - 88
   * - ``speed_change_link_up``
     - pass
     - 969
     - 167
   * - ``pll_lock_loss_10us``
     - pass
     - 1,124
     - 234
   * - ``last_ack_sweep``
     - pass
     - 363
     - 68
   * - ``pll_lock_loss_100us``
     - pass
     - 1,123
     - 221
   * - ``frame_buffer_overrun``
     - pass
     - 1,019
     - 220
   * - ``phase_write_outside_maintenance``
     - pass
     - 322
     - 61
   * - ``rx_clock_stop_autoneg``
     - pass
     - 1,707
     - 251
   * - ``sdram_late_refresh``
     - pass
     - 530
     - 101
   * - ``last_ack_during_abort``
     - pass
     - 1,020
     - 197
   * - ``link_loss_no_stream``
     - pass
     - 723
     - 140
   * - ``rx_reset_no_stream``
     - pass
     - 668
     - 134
   * - ``skip_then_ack_in_crossing``
     - pass
     - 403
     - 79
   * - ``slot_restart_while_stopped``
     - pass
     - 511
     - 102
   * - ``bad_record_after_core_reset``
     - pass
     - 1,019
     - 205
   * - ``bad_record_length``
     - pass
     - 1,019
     - 212
   * - ``skip_then_resend``
     - pass
     - 373
     - 85
   * - ``bad_record_rx_reset_before_rewind``
     - pass
     - 1,020
     - 217
   * - ``contents_loss_during_drain``
     - pass
     - 1,019
     - 221
   * - ``reset_pin_closes_rows``
     - pass
     - 340
     - 71
   * - ``resend_skip_ack_back_to_back``
     - pass
     - 372
     - 80
   * - ``maintenance_leave_closes_rows``
     - pass
     - 363
     - 78
   * - ``in_commit_rewind``
     - pass
     - 1,019
     - 222
   * - ``bad_slot_descriptor``
     - pass
     - 2,020
     - 425
   * - ``offload_core_reset_midtransfer``
     - pass
     - 651
     - 157
   * - ``beats_under_mixed_traffic``
     - pass
     - 950
     - 228
   * - ``offload_usb_reset_midtransfer``
     - pass
     - 975
     - 226
   * - ``trace_offload_mem_reset``
     - pass
     - 681
     - 166
   * - ``trace_capture_offload``
     - pass
     - 1,078
     - 261
   * - ``trace_offload_beside_capture``
     - pass
     - 1,215
     - 286
   * - ``trace_wrap_offload_armed``
     - pass
     - 1,001
     - 270

Line coverage over these 91 runs is above the 90 % target. The modules below
95 % are listed here, and the generated table after it gives every line
that no run reached, with the reason class of
``tb/top/coverage_reasons.tsv``.

.. list-table:: Modules below 95 %, release 1.4 run
   :header-rows: 1

   * - Module
     - Points
     - Hit
     - Percent
   * - ``dfl_cdc_handshake``
     - 24
     - 22
     - 91.7
   * - ``dfl_mdio``
     - 34
     - 32
     - 94.1
   * - ``dfl_regbus_host``
     - 57
     - 54
     - 94.7
   * - ``dfl_rgmii_rx``
     - 27
     - 25
     - 92.6
   * - ``dfl_spool_port``
     - 10
     - 9
     - 90.0
   * - ``dfl_usb_command``
     - 103
     - 93
     - 90.3
   * - ``dfl_usb_fifo``
     - 35
     - 33
     - 94.3

.. include:: generated/coverage_gaps.inc


Earlier runs
~~~~~~~~~~~~

Before the release, the last full run without coverage was ``make
top-tb-full TOP_TB_JOBS=3`` on commit ``279e65c``, in the Verilator build without coverage, three tests at a time,
with a 2.0 ns board delay and the simulation settings above. All 22 runs
passed (22 passed, 0 failed). Most tests took 1.5 to 4.5 minutes of wall time
for 0.4 to 1.0 ms of simulated time, on a machine shared with other runs.
``stalled_partial_block`` waits for the 1 to 2 ms timer, and
``link_loss_frame20``, ``credit_frame_lost`` and ``abort_credit_restart``
wait for the 64 KB block or for credit frames, which repeat every
millisecond, so they took 9 to 21 minutes. The PHY and FIFO-bridge models
act on every clock edge from Python, which sets the speed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Test
     - Result
     - Simulated (us)
     - Wall (s)
   * - ``basic``
     - pass
     - 428
     - 114
   * - ``stalls``
     - pass
     - 577
     - 158
   * - ``bad_fcs_last_frame``
     - pass
     - 442
     - 120
   * - ``stalled_partial_block``
     - pass
     - 2,164
     - 530
   * - ``truncated_frame``
     - pass
     - 372
     - 93
   * - ``out_of_sequence_frame``
     - pass
     - 452
     - 95
   * - ``bad_input_record``
     - pass
     - 1,018
     - 237
   * - ``link_loss_frame20``
     - pass
     - 4,018
     - 1,127
   * - ``reset_core_midtraffic``
     - pass
     - 435
     - 109
   * - ``reset_mem_midtraffic``
     - pass
     - 435
     - 123
   * - ``reset_tx_midtraffic``
     - pass
     - 410
     - 117
   * - ``reset_rx_midtraffic``
     - pass
     - 415
     - 117
   * - ``reset_usb_midtraffic``
     - pass
     - 402
     - 109
   * - ``core_reset_between_blocks``
     - pass
     - 493
     - 145
   * - ``core_reset_register_access``
     - pass
     - 397
     - 114
   * - ``credit_frame_lost``
     - pass
     - 3,132
     - 975
   * - ``abort_credit_restart``
     - pass
     - 4,019
     - 1,231
   * - ``output_resend_after_link``
     - pass
     - 498
     - 176
   * - ``slot_write_before_read``
     - pass
     - 809
     - 257
   * - ``drifting_clocks``
     - pass
     - 452
     - 146
   * - ``formal_replay`` (lost_block_credit.txt)
     - pass
     - 372
     - 151
   * - ``formal_replay`` (stale_commit.txt)
     - pass
     - 248
     - 108

``stalled_partial_block`` aborted 1,782 us after the first frame of the
block. ``bad_input_record`` saw code 12 naming block 1, and the whole ring
of 524,288 units came back in credit after the new stream. In
``output_resend_after_link`` the PHY model finished a received frame for
2.8 us after the link was dropped, and the last output frame started 285 ns
before the first receive edge that showed the link down, well inside the
202 ns after it that the specification allows. Both replays of the spool
model log as not reproduced at the pins the three-unit ring, the host's
credit count of zero in ``lost_block_credit.txt`` and the delayed write
acknowledge in ``stale_commit.txt``.

After main was merged (commit ``4a60f16``), the same command ran 27 tests,
with those of ``test_trace.py`` and ``test_lineup.py``, and gave 24 passed,
3 failed. ``bad_input_record`` failed because the harness now keeps the
SDRAM model inside a board wrapper (fixed in ``3b7ca40``), ``trace_lines_up``
because its engine recorder lacked the three bad-record outputs of the engine
(fixed in ``da44357``), and ``trace_full_rate`` because ``DROPPED`` rose by 2
with one credit refusal, which the trace changes merged from main
afterwards remove. On the merge ``377a585`` these three gave 3 passed,
0 failed (``trace_full_rate`` with no drop and 103.6 MB/s of output). On
the next merge, ``27a816e``, ``basic``, ``output_resend_after_link`` and
``bad_input_record`` gave 3 passed, 0 failed. The full set was not run again
on either merge.

These checks were seen to fail on a bad input. With the link-down limit set
to -300 ns, ``output_resend_after_link`` failed on the frame that started
285 ns before the status. ``bad_input_record`` failed on the RTL before the
bad-record abort (commit ``d17bc2c``) with no status frame within 400 us.

The earlier full run on commit ``21b9251`` gave 17 of 21 passed. It failed
``basic`` (credit before the SDRAM controller ran, fixed in ``b21fdf4``),
``stalled_partial_block`` (no timer parameter), ``output_resend_after_link``
(an allowance of 2 us from the call that drops the link) and the
``lost_block_credit.txt`` replay (no abort bit in the acknowledge at the
time). The paragraphs below come from that run unless they say otherwise.

In both runs the first access after each domain reset reached the target
port of the probe register in these cycles of the target clock after the
reset ended: core 13 and 16, mem 27, tx 27, rx 26. No port accepted a request while its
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
It passed once more on the second merge, ``f0c461f`` (with the partial-block
timer at 2 ms), with the same twelve blocks and 836 SDRAM commands, on a
netlist of 33,037 LUT4, 25,967 TRELLIS_FF, 5,019 CCU2C, 712 TRELLIS_DPR16X4
and 129 DP16KD cells. That target took 44.2 minutes at 2.4 GB on a busier
machine, ``basic`` 38 s. ``register_map`` passed on ``f0c461f`` and on the
third merge, ``2b211b5``, in the plain Verilator build. The netlist was not
built again for ``2b211b5``, which changed only the ring reader of the RTL.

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

``make four-state`` passed on commit ``9769579`` and again on the merges
``da9b843``, ``f0c461f`` and ``2b211b5`` (19 outputs, 87,500 samples from
50 to 400 us each time). It found no unknown output, so nothing needed a fix.
``make four-state-plant`` failed the check as it must: with ``usb_wr_n``
forced to X at 55 us, the run reported that pin and ended with
"18 passed, 1 failed".
``make four-state`` passed on commit ``21b9251`` and again on the RTL of
``279e65c`` (19 outputs, 87,500 samples from 50 to 400 us), and with
``+plant`` it failed as it must (on commit ``6eb8599``).

Each check was seen to fail on a bad input. With a model that flips one bit
of each stream, ``truncated_frame`` failed with "block 0: 1288 bytes differ
from the model's 1288 at byte 644". The coverage check failed at 58.7 % on
the shell alone, and the four-state check failed on the planted X.

MAC and spool cases
~~~~~~~~~~~~~~~~~~~

The tests of ``tb/top/test_mac_cases.py`` were run on commit ``8289661``,
after main was merged, with the command below. The same seven had passed
with the same figures on ``4ed7397`` before that merge::

    python3 tb/top/run.py run --build build/top_tb/verilator --jobs 2 \
        --tests last_ack_sweep,sdram_late_refresh,frame_buffer_overrun,slot_error_flag,last_ack_during_abort,link_loss_no_stream,rx_reset_no_stream

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Test
     - Result
     - Simulated (us)
     - Wall (s)
   * - ``frame_buffer_overrun``
     - pass
     - 1,019
     - 351
   * - ``slot_error_flag``
     - pass
     - 411
     - 145
   * - ``last_ack_during_abort``
     - pass
     - 1,020
     - 337
   * - ``last_ack_sweep``
     - pass
     - 363
     - 102
   * - ``link_loss_no_stream``
     - pass
     - 723
     - 230
   * - ``rx_reset_no_stream``
     - pass
     - 668
     - 226
   * - ``sdram_late_refresh``
     - pass
     - 530
     - 166

The testbench saw the overrun abort running 38.1 us into the stall, with 47
units taken. That is the first two frames of the first 8 KB block (24 and
23 units, 376 beats), so the third frame found 136 free beats against the
184 it needs and was refused at its header, about 25 us of line-rate input
after the stall began. The buffer of 2.7 full frames therefore holds two
whole ones, and the stall that overruns it from empty is in line with the
MAC document's figure of about 20 us. In ``last_ack_during_abort`` the
status frame named block 0, ``in_commit`` stayed at 0x00003 and the block
was compressed once after the host sent it again. The bisection of
``last_ack_sweep`` ended with the block committed for a release 367 ns after
the abort request started and dropped for one at 368 ns. Four of the twelve
blocks were dropped and eight committed, each status frame agreed with the
last committed block register, and ``in_commit`` moved by exactly two units
per block. In ``slot_error_flag`` the spoilt descriptor (0x2000500) set the
flag and no frame was sent for 40 us, and the repaired one was sent after
the next resend. Link loss and the ``rx`` reset each gave one abort (code 7
or 8) with the whole ring of 524,288 units in the status frame's credit,
before the first stream and again between two streams. The late-refresh
flag rose 61.73 us into the hold (8.04 intervals, polling included), the
SDRAM model reported one starved refresh, and ten refreshes were issued
within 5 us of the release, as many as were owed.

On the builds of ``4ed7397`` and ``8289661`` the short set (``basic``,
``stalls``, ``bad_fcs_last_frame``, ``reset_core_midtraffic``) gave 4
passed, 0 failed each time, with the two new harness inputs left low.

Each of these tests was seen to fail on a planted fault. Six faults were
put together into a scratch copy of the sources of ``4ed7397``, and the
seven tests were run on it with the same command. Every test failed, each on its own
fault:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Failure
   * - the writer commits during the drain (``!hold`` removed)
     - ``last_ack_during_abort``: status names block 1, expected 0.
       ``last_ack_sweep``: every release from 800 to 1,599 ns committed,
       only one outcome
   * - the late flag at nine owed instead of eight
     - ``sdram_late_refresh``: flag set after 69.39 us of hold
   * - the slot error flag never set
     - ``slot_error_flag``: ``STATUS`` stays 0x89 for 100 us
   * - the buffer room check always passes
     - ``frame_buffer_overrun``: no abort within 400 us of stall
   * - link loss aborts only an open stream
     - ``link_loss_no_stream``: no status frame within 400 us
   * - an ``rx`` reset aborts only an open stream
     - ``rx_reset_no_stream``: no status frame within 400 us

Link speed, MDIO and clock-loss runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight tests of ``tb/top/test_links.py`` were run on commit ``242a2b5``,
after the third merge of main (with a 2 ms partial-block timer in the
build), in the build of ``make top-tb-build``, two at a time, with::

    python3 tb/top/run.py run --build build/top_tb/verilator --jobs 2 --tests speed_100,mdio_registers_and_link,inband_down_wins,speed_change_midstream,speed_10,rx_clock_stop,usb_clock_stop,pll_lock_loss

All eight passed, with the same figures as on ``1dc1c34`` before the first
merge and on ``d58fd3f`` and ``c5df5fb`` after the first two. Because the
harness gained the ``pll_unlock`` input, ``basic`` and
``trace_capture_offload`` were run on the build of ``c5df5fb`` and passed,
and ``make four-state`` passed there (19 outputs, 87,500 samples, the new
input left unconnected). ``make top-tb-short`` passed (4 of 4) on
``7730dc6``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 12

   * - Test
     - Result
     - Simulated (us)
     - Wall (s)
   * - ``speed_100``
     - pass
     - 2,599
     - 571
   * - ``speed_10``
     - pass
     - 1,033
     - 189
   * - ``speed_change_midstream``
     - pass
     - 1,397
     - 329
   * - ``mdio_registers_and_link``
     - pass
     - 1,194
     - 400
   * - ``inband_down_wins``
     - pass
     - 1,195
     - 377
   * - ``rx_clock_stop``
     - pass
     - 583
     - 168
   * - ``usb_clock_stop``
     - pass
     - 480
     - 152
   * - ``pll_lock_loss``
     - pass
     - 578
     - 186

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Payload rate limit at 100 Mb/s
     - 11.995 MB/s (`Rate at 100 Mb/s`_)
   * - Output at 100 Mb/s, ``speed_100``
     - 9 intervals between full frames of one block, each 3,068 TXC cycles (1,534 byte times), 11.995 MB/s of payload, 100.00 % of the limit
   * - Input at 100 Mb/s, ``speed_100``
     - 10 back-to-back full frames at 11.994 MB/s (the PHY clock runs 45 ppm slow), all 13 input frames committed
   * - TXC at 100 and 10 Mb/s
     - 40.00 and 400.00 ns, no nibble changed before the falling edge
   * - Speed change, ``speed_change_midstream``
     - one abort with code 7, status frame 6.0 us after the link returned at 100 Mb/s, block 0 named as the last committed
   * - First link poll after polling is switched on
     - 374 and 794 us, two status reads each when the first read shows the link down
   * - Receive clock loss seen in ``CLOCK_STATUS``
     - 10.4 us after RXC stopped
   * - Register reads during the receive clock stop
     - 192 in 40 us, all answered
   * - ``rx`` out of reset after RXC returns
     - 21.0 us (``STABLE_CYCLES`` gives 20.0 us), status frame with code 8 2.0 us later
   * - Bridge clock stop of 40 us
     - 3 output frames and one checked block during the stop. The read sent when the clock returned got no answer within the testbench's 20 us, and the echo search then found the bus 20.5 us after the clock returned. ``SCRATCH`` was cleared.
   * - PLL lock loss of 20 us
     - 95 register reads answered during it, ``core``, ``mem`` and ``tx`` out of reset 11.8 us after the PLL model was released (0.64 us to lock, then the 10 us wait), one abort with code 9, no SDRAM model error

``inband_down_wins`` failed on the MDIO master before commit ``d9d9c42``:
the first poll read the latched link bit, ``MDIO_STATUS`` read 0x2 and
``LINK`` 0xDD, so the link was taken as down while the PHY and the in-band
status both said up. The second status read fixed it. The output interval
check was seen to fail on a planted fault: with the transmit gap lengthened
to 13 bytes in ``dfl_mac_tx``, ``speed_100`` failed with "9 of 9 output
frame intervals differ from 3068 nibbles, first 3070".

A probe with the PLL held in reset for 60 us instead of 20 us, run once and
not kept as a test, made the SDRAM model flag "refresh starved" 1.8 us after
the lock returned, as the 44 us limit of the specification predicts. Every
block still matched, because the model does not lose data without refresh.
The design does not detect such an outage.
Trace tests
~~~~~~~~~~~

The trace tests, ``trace_lines_up`` and ``basic`` were run on the merge
commit ``d23f2d0`` with::

    python3 tb/top/run.py run --tests trace_full_rate,trace_capture_offload,trace_lines_up,offload_usb_reset_midtransfer,offload_core_reset_midtransfer,basic --build build/top_tb/verilator --results results_merged --jobs 2

They gave 6 passed, 0 failed. The same five trace tests and ``basic`` had
passed with the same figures on commit ``febd65a`` before the merge. On the
next merge commit, ``6094e0e``, the same command gave 5 passed, 1 failed:
every trace test and ``basic`` passed with the figures below, and
``trace_lines_up`` failed with "engine ports not in the record:
record_abort record_unit record_block". The engine gained those ports in
main after the engine recorder of ``tb/top/engine_recorder.v`` was written,
and the recorder does not take them.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Test
     - Figures
     - Simulated (us)
     - Wall (s)
   * - ``trace_capture_offload``
     - trigger at record 191, start 41, 342 issued, 301 records offloaded
       and matched, sources 1 to 4 and 8 to 11 present, ``DROPPED`` and
       ``OVERFLOW`` 0
     - 1,075
     - 335
   * - ``trace_full_rate``
     - 12,505 records in 50,187 core cycles, input 119.0 MB/s and output
       103.6 MB/s of payload, no credit refusal, ``DROPPED`` and
       ``OVERFLOW`` 0, 12,505 records offloaded with 414 event records
       matched and no fill gap
     - 2,653
     - 903
   * - ``offload_usb_reset_midtransfer``
     - reply cut after 605 words, 2,048 records equal after the reset
     - 973
     - 277
   * - ``offload_core_reset_midtransfer``
     - reply complete and equal, trace registers at reset values after it
     - 649
     - 219
   * - ``trace_lines_up`` (on ``d23f2d0``)
     - 181 engine and lane events compared over 28,051 cycles, three
       planted faults caught
     - 609
     - 227
   * - ``basic``
     - 12 blocks, every lane used
     - 428
     - 144

The crossing latencies seen in ``trace_capture_offload`` and
``trace_full_rate`` were 5 and 6 core cycles for ``rx`` and ``tx`` events, 6
for ``usb`` events and 4 and 5 for SDRAM refreshes, inside the bounds of
:doc:`spec/trace`. Events of ``core`` carried exactly the cycle of their
port. A copy of ``trace_full_rate`` without the capture, run once from a
scratch folder on the RTL of commit ``58bdaf6``, measured 119.1 MB/s of
input and 103.7 MB/s of output in the same window, so the capture cost no
measurable throughput. The output stays below line rate in that window on
both runs.

The record check was seen to fail on a bad input. With the front end
stamping each record at its issue instead of at the arrival of its event, in
a copy of the RTL of ``febd65a`` built in a scratch folder,
``trace_capture_offload`` failed with "record 43: t 19226 source 10 code 1
data 0x1000 matches no event seen at the unit ports".

Defect tests
~~~~~~~~~~~~

The tests of the slot, record, register, lock-loss and link defects were run
twice with the command below, each test in its own simulator process and
each build in its own folder. The first run used the RTL of release 1.0, on which they must fail where the
known issues of that release say so. The second used a scratch build that
added the RTL of the MAC fixes (``ed76d71``), the SDRAM fixes
(``8d1e956``), the lane counters and engine register answers (``3469f6c``)
and the sequenced trigger (``e6096e0``) to the testbench of this branch.
The trace writer's ``BROKEN`` bit was not in that build, because its
change and the sequencer change conflict in ``dfl_trace.v``::

    python3 tb/top/run.py run --build build/top_tb/verilator --jobs 1 --timeout 3000 \
        --tests bad_slot_descriptor,bad_record_length,bad_record_after_core_reset,\
    bad_record_rx_reset_before_rewind,pll_lock_loss_10us,pll_lock_loss_100us,\
    register_write_errors,register_map,first_access_after_reset,speed_change_link_up,\
    rx_clock_stop_autoneg,phy_interrupt,link_down_limit_100,bad_input_record

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Test
     - Release 1.0 RTL
     - Scratch build with the fixes
   * - ``bad_slot_descriptor``
     - fail: no status frame in 2,000 us
     - pass (2,020 us, 674 s): status frame with code 13 naming block 6,
       the block submitted again as block 12, the slot skipped and the
       whole ring back in credit
   * - ``bad_record_length``
     - pass (1,019 us, 309 s)
     - pass (1,019 us, 345 s)
   * - ``bad_record_after_core_reset``
     - fail: the status frame names block 256, taken from the spoiled
       descriptor, instead of block 0
     - pass (1,019 us, 319 s), the status frame names block 0
   * - ``bad_record_rx_reset_before_rewind``
     - fail: two code-12 aborts; the case was reached, with the engine's
       record error still set after the ``rx`` reset
     - pass (1,020 us, 295 s), one code-12 abort
   * - ``pll_lock_loss_10us``
     - fail: status frames with code 0, then 9
     - pass (1,124 us, 346 s), one status frame with code 9
   * - ``pll_lock_loss_100us``
     - fail: status frames with codes 0, 9 and 12; the SDRAM restarted
       10.5 us after the clock returned, and the engine read lost records
     - fail: a status frame with code 14, then one with code 13 naming
       block 0, and no output afterwards. The SDRAM restart waited 210.5 us
       and gave eight refreshes before the mode register. ``BROKEN`` stayed
       0, as the build lacked it.
   * - ``register_write_errors``
     - fail: 33 wrong answers (host port 8, engine 16, SDRAM access
       registers 4, sequence registers 5)
     - fail: 8 wrong answers, every one a write to a read-only host-port
       register (0x000 to 0x028) answered with status 0
   * - ``register_map``
     - fail: the engine answers a write to ``STATUS`` with status 0
     - pass (304 us, 79 s)
   * - ``first_access_after_reset``
     - fail: the SDRAM runs 31.3 us after the reset pin, before its 200 us
       power-up wait
     - pass (634 us, 178 s), the SDRAM running 226.5 us after the reset
       pin with no illegal command
   * - ``speed_change_link_up``
     - fail: one output frame dropped for its FCS after the change
     - pass (969 us, 243 s)
   * - ``rx_clock_stop_autoneg``
     - pass (1,707 us, 344 s), one status frame with code 8 naming stream 2
     - pass (1,707 us, 400 s)
   * - ``phy_interrupt``
     - fail: the link is not taken as down 136 us after the pin
     - pass (1,473 us, 473 s): status read decoded 23.8 us after the pin,
       ``LINK`` down 65.9 us after it, against 131.1 us
   * - ``link_down_limit_100``
     - not run to its end
     - pass (3,594 us, 790 s): frames started 84 and 216 ns after the
       in-band status with 120 and 240 ns left to their natural start, none
       with 360 ns or more, against the 546 ns limit
   * - ``bad_input_record``
     - pass (1,018 us, 227 s)
     - pass (1,018 us, 307 s)

Wall times are those of a machine shared with other simulations. On the
release 1.0 RTL, ``first_access_after_reset`` measured the first request
taken 11 ``core`` cycles after the reset for the trace target, 29 for
``mem``, 27 for ``tx`` and 28 for ``rx``, so the trace target took one
earlier than the 13 cycles that the interface document gives as the lowest
seen.

``link_down_limit_100`` cannot force a start near 546 ns, because the design
stops sending sooner: the latest start seen was 216 ns after the status,
and a frame due 360 ns after it did not start. The 10 ms bound of MDIO
polling without the interrupt pin is not simulated.

A third build added the trace writer's change (``5f74c96``) to the MAC fixes
of ``9e4d855`` and the SDRAM fixes of ``534c434``, without the sequencer.
There ``pll_lock_loss_100us`` read ``CONTROL`` as 0x0000_0008 once ``core``
was back, so ``BROKEN`` was set, and the SDRAM restart again waited 210.5 us
with eight refreshes, but the code-13 status frame still followed the
code-14 one, and the test was stopped there. ``pll_lock_loss_10us`` was
stopped at the same time, after one status frame with code 9 and with
``BROKEN`` clear.

Two earlier versions of ``speed_change_link_up`` passed on the release 1.0
RTL. The first changed the speed while no output frame was on the wire. The
second changed it inside an output frame but did not check the frames that
the host dropped, and in its run one frame of 1,621 bytes was dropped for
its FCS. The test now fails on any dropped frame.

Two tests failed first on the scratch build for faults of their own, which
``787801b`` fixed. ``bad_slot_descriptor`` waited only 400 us for a credit
frame of the new stream, which comes at the next millisecond tick, and
``phy_interrupt`` cut the frame in flight, which with in-band status off
aborted with code 2 before MDIO reported the loss. Both runs are in the
table above as they were rerun.

The new tests that pass on the release 1.0 RTL, and the read after a reset
in ``first_access_after_reset``, which passed there before its SDRAM check
was added, were seen to fail on a planted fault. The three faults were put
together into one scratch build of that RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Test and failure
   * - ``SCRATCH`` not cleared by a ``usb`` reset
     - ``first_access_after_reset``: "usb probe 0x0008 reads 0x003C5EA5
       after the reset, reset value 0x00000000"
   * - the receive reset aborts with code 7 instead of 8
     - ``rx_clock_stop_autoneg``: "no status frame within 1500 us" with code 8
   * - a record length up to 131,071 taken as good
     - ``bad_record_length``: "status names block 2 as last committed,
       expected 1", because the record was taken and the abort came at the
       next one

Trace events, losses, sequence, offload and conflict counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests were written from the specifications of the later change and
of the trace defect fixes, before that RTL reached ``main``. Each was run on
the RTL of release 1.0 (``main`` at ``96bae38`` with these tests) and on
scratch trees that merge the tests with the RTL of one change at a time,
each built in a folder of its own with the settings of
``make top-tb-build``. The scratch trees take the sequenced trigger and the
loss counts from ``70665d1``, the offload against the writer from
``362f76e`` together with the SDRAM contents flag of ``8d1e956``, which
``BROKEN`` takes, and the conflict counters from ``3469f6c``.
``trace_sequence`` and ``conflict_counters`` were run again on the later
heads ``f5b0f1d`` and ``fe57efb``. Every run used::

    python3 tb/top/run.py run --tests <test> --build <build>/top_tb/verilator --jobs 1

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 38 8 8

   * - Test
     - RTL
     - Result
     - Figures
     - Simulated (us)
     - Wall (s)
   * - ``trace_event_codes``
     - release 1.0
     - failed
     - 407 records, every code of the table present, each lane with codes 1 to 5, SDRAM port waits on ports 2, 3 and 4, but one of the 2 status frames without a record and ``DROPPED`` unchanged
     - 1,422
     - 425
   * - ``trace_event_codes``
     - ``70665d1``
     - passed
     - the same 407 records, the status frame without a record counted in ``DROPPED`` (rose by 1)
     - 1,422
     - 422
   * - ``trace_losses``
     - release 1.0
     - failed
     - 34 of 1,207 MAC events without a record (3 in cycles with two events of a side, 31 at a full crossing FIFO), ``DROPPED`` rose by 10
     - 1,270
     - 431
   * - ``trace_losses``
     - ``70665d1``
     - passed
     - 34 of 1,207 MAC events without a record, 3 of them lost in a cycle with two events of a side and 31 at a full crossing FIFO, ``DROPPED`` rose by 34, and no event of another source lacked a record
     - 1,270
     - 442
   * - ``trace_offload_beside_capture``
     - release 1.0
     - failed
     - the first offload returned 512 records of the earlier capture with ``WRITTEN`` at 0 before it and 11 after it
     - 1,209
     - 372
   * - ``trace_offload_beside_capture``
     - ``362f76e``, ``8d1e956``
     - passed
     - 8 offloads returned 0, 24, 84, 123, 140, 163, 184 and 207 of the 219 records, each equal to the stopped capture, with zero words after them
     - 1,210
     - 402
   * - ``trace_offload_mem_reset``
     - ``362f76e``, ``8d1e956``
     - passed
     - ``BROKEN`` 1 at power-up and 0 after the arm, then 1 after the ``mem`` reset, with ``ISSUED`` 2,020 and ``WRITTEN`` 1,360 (1,336 before the reset); 1,360 records with no fill gap and 660 zero words offloaded
     - 680
     - 210
   * - ``trace_sequence``
     - ``70665d1``
     - passed
     - ``WINDOW`` 65,535: stage A completed by record 27 (t 17,425), trigger record 75 (t 22,990) as the model gives, stage B with a count of 0; ``WINDOW`` 200: no trigger, stage A with a count of 1; ``SEQUENCE`` off: trigger on record 60, the first match
     - 1,616
     - 528
   * - ``trace_sequence``
     - ``f5b0f1d``
     - passed
     - the same figures
     - 1,616
     - 536
   * - ``conflict_counters``
     - ``3469f6c``
     - passed
     - 55 rounds of ``SNAPSHOT``, all reads equal to the independent count; sums of the periods per lane (steal, conflict, stall) 3,414, 927, 3,602 / 2,930, 955, 3,124 / 2,577, 838, 2,750 / 2,286, 817, 2,473
     - 779
     - 278
   * - ``conflict_counters``
     - ``fe57efb``
     - passed
     - the same figures
     - 779
     - 241
   * - ``trace_lines_up``
     - release 1.0
     - passed
     - 189 engine events over 61,832 cycles with no difference, engine codes 1 to 3, lane codes 1 to 5, three planted faults caught
     - 1,294
     - 319
   * - ``trace_lines_up``
     - ``70665d1``
     - passed
     - the same figures
     - 1,294
     - 415
   * - ``trace_lines_up``
     - ``3469f6c``
     - passed
     - the same figures
     - 1,294
     - 391
   * - ``trace_capture_offload``
     - release 1.0
     - passed
     - 301 records, listed for the comparison below
     - 1,075
     - 351
   * - ``trace_capture_offload``
     - ``70665d1``
     - passed
     - with ``SEQUENCE`` off, the same 301 records as release 1.0, line for line
     - 1,075
     - 338

The failures on release 1.0 are the defects that the changes fix, and they
show the checks failing on a bad input. ``trace_losses`` found 34 MAC events
without a record against a rise of 10 in ``DROPPED`` (queue-full drops of
the front end alone), ``trace_event_codes`` a status frame whose start was
lost without a count, and ``trace_offload_beside_capture`` got records of
the earlier capture back. Two checks were also seen to fail on RTL changed
on purpose in a scratch tree. With the window never running out
(``window_out`` tied low in ``dfl_trace.v`` of ``70665d1``),
``trace_sequence`` failed on its second capture with "CONTROL {... 'stage':
1, 'count': 0}, expected stage A with a count of 1 from the third frame".
With ``CLEAR`` loading ``WRITE_STEAL`` with zero instead of its pending
bit (``dfl_lane.v`` of ``3469f6c``, the case of design review row C4),
``conflict_counters`` failed: reads one below the independent count, and
sums of the periods of 3,406, 2,928, 2,575 and 2,284 steals against 3,414,
2,930, 2,577 and 2,286 counted. With the abort code and the stream number
swapped in the MAC's abort event (``dfl_mac_core.v`` of release 1.0),
``trace_event_codes`` failed with "abort records carry codes [1, 2], status
frames [0, 1, 7]". The code check of ``trace_lines_up`` was not run on a bad
input.

``trace_offload_mem_reset``, ``trace_sequence`` and ``conflict_counters``
were not run on release 1.0, which has none of the registers that they
use. ``trace_offload_mem_reset`` on ``362f76e`` alone failed its first check
(``BROKEN`` clear after power-up), because that tree ties the SDRAM contents
flag low until the SDRAM change provides it. With ``8d1e956`` merged it
passed. That merge builds only after one line is removed by hand, the
tie-off of ``sdram_cold`` in ``dfl_top.v``, which both changes declare.

``trace_capture_offload`` writes its records to ``trace_records.txt`` in
its results folder, and compares them with the listing that the
environment variable ``TRACE_REFERENCE`` names, if any. The run on
``70665d1`` was given the listing of the release 1.0 run, so the release
1.0 capture setting (``SEQUENCE`` off, the same stimulus) gave the same
records, indices, timestamps and data on both RTLs. With one timestamp of that listing changed on purpose,
the same run failed with "records differ from ...: 301 against 301, first
difference at line 149".

Earlier runs of this set failed because of the tests themselves, and each
was fixed before the runs above: the crossing hold first forced only the
ready input, and the front end took the entry that stayed valid as a new
event in every cycle; the event monitor could note one core event twice in
one time step, which then stood as an event without a record; and the
sequence model forgot the completion of stage A once a window ran out.

SDRAM row lifetime and beat count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests of ``tb/top/test_spool_rules.py`` check two rules at the pins and
registers. The row tests take the row record of the SDRAM model (Testbench
design) and also note the first time in the run at which a row has been open
longer than 100 us. The beat test compares ``BEATS`` with the READ and WRITE
commands that the model saw, read when no burst has started for 10 us, and
allows one unit for the prescaler of the counter.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16 12

   * - Test
     - What it checks
     - Specification
     - Result
   * - ``reset_pin_closes_rows``
     - The reset pin is pressed in mid-traffic while a row is open, and a row
       must still be open 1 us into the press. Every row must be closed within
       100 us of its ACTIVE and none before 42 ns, before and after the press,
       and the SDRAM must run again and hold a word.
     - SDRAM Spool, SDRAM timing (tRAS)
     - pass in the release 1.4 run (71 s, 340 us)
   * - ``maintenance_leave_closes_rows``
     - After traffic, maintenance is entered, a word is written through the
       access registers right after a refresh, and maintenance is left with
       that row open and no refresh between. The same row rule must hold, and
       a block must pass through the ports afterwards.
     - SDRAM Spool, SDRAM timing (tRAS); Run-Time Knobs, Leaving
     - pass in the release 1.4 run (78 s, 363 us)
   * - ``beats_under_mixed_traffic``
     - Three blocks are written to the input ring with dispatch held, so
       that only input writes move. Then eleven more follow with dispatch
       free (fourteen blocks of 3,072 to 5,742 bytes of
       ``rate_mix_fine.bin``), so that input writes, engine reads, slot writes
       and transmit reads interleave. In both parts ``BEATS`` must move by the
       bursts times 8 over 256, within one unit, and every block must match
       the model.
     - SDRAM Spool and Clock Crossings, Registers; Interfaces, Registers
       against the data path
     - pass in the release 1.4 run (228 s, 950 us)

The row check of the model applies to every test. It was seen to fail on
bad input through ``make sdram-model`` and its two planted faults, and how
these tests failed on the RTL of release 1.2 is in the run record "Defects
of Release 1.2 and Their Tests".

Known gaps
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Line coverage
     - 91.8 % with ``register_map`` on the RTL of ``c9fec0c`` (87.8 % without
       it), before the merges of ``da9b843`` and ``f0c461f``. The tests of
       ``test_links.py`` (MDIO, 10 and 100 Mb/s, clock stops),
       ``test_trace.py`` and ``test_mac_cases.py`` came with those merges,
       and ``make top-coverage`` has not been run with them or with the
       defect tests.
   * - Link-down limit
     - Checked at 1,000 and 100 Mb/s, not at 10 Mb/s. At 1,000 Mb/s the last
       frame started before the status. At 100 Mb/s frames were forced to
       start up to 216 ns after it, but the design stops sooner than the
       546 ns limit, so no start near the limit can be made.
   * - Host-port registers
     - ``register_write_errors`` found that a write to a read-only register
       of the host port (0x000 to 0x028) answered status 0. The host port
       now answers it with status 0x01, and the release run gives the
       result.
   * - SDRAM contents loss
     - ``pll_lock_loss_100us`` first failed with a code-13 abort after the
       code-14 one: the output ring's read port came up during the SDRAM
       power-up and the reader read a lost descriptor. The reader now sees
       its port down until the contents flag has been judged, and the test
       passed on ``9518b47``. If no receive report comes before the power-up
       ends, the ring is not dropped (a weakness found by reasoning, not
       run).
   * - Contents loss at power-up
     - On the RTL of ``fefb6d9`` every test whose host runs from power-up
       saw a status frame with code 14 and stream 1 at about 232 us
       (``basic`` failed on it). On the RTL merged in ``94d4cfd`` that frame
       carries code 0. ``ring_rst_n`` is low from time 0 and rises before the
       PLL starts ``clk_mem125``, so in simulation the asynchronous reset of
       the MAC's ``cold_taken_tx`` never runs. The flag keeps its initial 0,
       and the transmit side counts a contents loss 23 us after power-up
       (``loss_count`` 1, ``flush_owed`` 1). The RTL of ``94d4cfd`` no
       longer has that flag.
   * - Receive window model
     - The PHY model judges each frame once, at its start, from the tap count
       of the DELAYF models, and mis-samples every data nibble of a frame
       outside the window. It leaves the in-band status alone and has sharp
       window edges, so the scans never meet a tap that passes some frames
       and fails others. The window comes from the middle of each assumed
       range, not from the budget's worst case of 38 to 44 taps.
   * - SDRAM board model
     - A command, address or mask that misses setup or hold at the chips is
       taken with inverted address and bank bits, and write data that misses
       setup is stored inverted. A missed write-data hold and a missed
       command bit other than address and bank are counted as errors but
       do not change what is stored. The first scans on main ran before the
       hold case was modelled and passed phase 16 on edge 1, where the budget
       fails.
   * - Scan resolution
     - The receive scan steps four taps with two probes, and the SDRAM scan
       eight phases, to keep the tests near 1 ms and 3 ms of simulated time,
       so the scan's window is checked only to within its step.
   * - MDIO polling bound
     - The 10 ms bound of polling without the interrupt pin is not
       simulated, because one interval takes about 50 minutes of wall time.
   * - Spool replays
     - The three-unit ring of both traces, the host's credit count of zero
       and the delayed write acknowledge cannot be made at the pins and are
       logged as not reproduced.
   * - Netlist smoke test
     - Only ``basic`` runs on the netlist, and the build takes about half an
       hour, most of it C++ compilation, so it stays outside CI. The DP16KD
       model is the one written here from the Yosys mapping, and the
       netlist carries no timing.
   * - Not covered
     - Full-length blocks other than the one in ``link_loss_frame20`` are not
       tested here. The trace tests check only the
       event codes that their traffic makes. A stream abort, a rejected
       frame, a link change, a transmit restart, a status frame, an SDRAM
       port wait of 1,024 core cycles, a lane's input wait over 255 cycles
       and the end of an offload inside a capture are not provoked in them.
       tested here. A speed change between frames with the link up, a lock
       loss longer than the 44 us that keeps the SDRAM contents, and the PHY
       interrupt pin are not tested either.
   * - Trace and counter tests of the later change
     - Run only on scratch merges of one change at a time (see `Trace
       events, losses, sequence, offload and conflict counters`_), not on
       one tree with every change, and not in the coverage build. The
       sequence test judges the window only where a trigger lies more than
       64 cycles from its end, because the records do not carry their issue
       cycle. ``trace_losses`` fills the MAC crossings through the harness
       input ``trace_hold_events``, and ``trace_event_codes`` and
       ``trace_lines_up`` stall the SDRAM through ``sdram_hold_requests``,
       so none of them can run on the netlist. The counters are read at the
       top level in the FPGA view only.
   * - Speed
     - ``top-tb-short`` takes about five minutes, more than the few minutes
       wanted for CI, because of the Python models.
   * - SDRAM stalls from the harness
     - ``frame_buffer_overrun``, ``last_ack_during_abort``,
       ``last_ack_sweep`` and ``sdram_late_refresh`` force a signal inside
       the SDRAM controller, because no pin can stall it. They cannot run on
       the netlist, and they show what the MAC and the register do once such
       a stall happens, not that one can happen.
   * - Harness hooks of the defect tests
     - ``bad_slot_descriptor`` spoils a slot through the SDRAM model's write
       hook, because no pin can damage the memory. The lock-loss tests hold
       the PLL model, which a netlist build does not have, so they cannot
       run on the netlist. The ``record_abort_contents_loss`` tests spoil a
       descriptor through the same hook and watch the engine's ports in the
       hierarchy, so they cannot run on the netlist either.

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
Last, it sends a 16 KB block and holds every SDRAM request for 30 us once a
lane has the block, so that the lane waits for input and the engine sends
its wait event (code 3). Once the engine has been idle for 20 us the record
and the capture stop, and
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
   * - Codes
     - The replayed lane events must include every lane code of the event
       table (1 to 5), and the engine events its wait event (code 3).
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
- The engine port gave codes 1 and 2 only, with no stall event (code 3).
  Only 26 of the 32 slot releases reached the port. The engine replaces an
  event whose predecessor of the same kind is still held, in both views
  alike, so the comparison cannot see such an event (``EVENTS_LOST`` was not
  read). The test now ends with a starved lane, and its later runs (`Trace
  events, losses, sequence, offload and conflict counters`_) gave the
  engine's code 3 and every lane code, 189 events in all. A lane has five
  codes in the event table of :doc:`interface/trace`, although
  :doc:`interface/engine` speaks of seven kinds.
- The recorder takes its values at the falling edge. An input that changed
  between the falling and the next rising edge would be missing from the
  record, and only the outputs check would show it.
- Outputs are not compared in the reset cycles before the release. The
  events of the other trace sources are not replayed, and the replay was run
  in Verilator only.
