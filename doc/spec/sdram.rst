SDRAM Spool
===========

The spool memory is four 256 Mb x16 SDR SDRAMs side by side, which form one
64-bit memory of 128 MiB with 13 row bits, 9 column bits and 4 banks. It runs
at CAS latency 3 with the ``mem125`` clock, so its peak is 1,000 MB/s. Every
access is a burst of eight beats (64 bytes) with a byte mask per beat. The
unit (``dfl_sdram``) contains three parts:

- the port crossings (``dfl_spool_port``), one per spool port, which carry
  requests, write beats, read beats and acknowledges between the user's
  domain and ``mem125`` through ``dfl_cdc_fifo``,
- the arbiter (``dfl_spool_arbiter``), which picks the next burst,
- the controller (``dfl_sdram_ctrl``), which turns bursts into SDRAM
  commands, and the I/O cells (``dfl_sdram_pins``).

Ports, registers and the outcome of requests that meet are listed in the
SDRAM Spool and Clock Crossings interface document.

Memory map
----------

A spool port addresses 64-byte bursts. The controller maps the 21-bit burst
address onto the memory as follows.

.. list-table::
   :header-rows: 1

   * - Burst address bits
     - Use
   * - 5 to 0
     - column bits 8 to 3, so a burst fills one aligned group of 8 columns
   * - 7 to 6, exclusive OR with 20 to 19
     - bank
   * - 20 to 8
     - row

A row holds 4 KiB, so a port that streams through a ring stays in one open
row for 64 bursts and then moves to the next bank. The ring bits (20 and 19)
are folded into the bank so that the input, output and trace rings, which
start at the same offset in their regions, begin in different banks.

SDRAM timing
------------

The figures below are assumed from a typical -7 speed grade part at CAS
latency 3, because the board's part is not fixed yet. Each is rounded up to
whole 8 ns cycles. The SDRAM model (``sdram_model``) checks the same
figures in nanoseconds, independently of the controller's cycle counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
     - Cycles used
   * - tCK at CL3, minimum
     - 7.0 ns
     - 8 ns clock
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns
     - 3
   * - tRP, PRECHARGE to ACTIVE
     - 20 ns
     - 3
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 us
     - 6
   * - tRC, ACTIVE to ACTIVE, same bank
     - 63 ns
     - 8
   * - tRRD, ACTIVE to ACTIVE, other bank
     - 14 ns
     - 2
   * - tWR, last write beat to PRECHARGE
     - 14 ns
     - 2
   * - tRFC, REFRESH to next command
     - 66 ns
     - 9
   * - tMRD, LOAD MODE to next command
     - 2 tCK
     - 2
   * - tREFI, average refresh interval (64 ms / 8,192)
     - 7.8125 us
     - 960
   * - power-up wait
     - 100 us
     - 25,000 (200 us)
   * - tAC, clock to data out at CL3
     - 5.4 ns maximum
     -
   * - tOH, data out hold
     - 2.7 ns minimum
     -
   * - tHZ, clock to data out released
     - 5.4 ns maximum
     -
   * - tIS and tIH, input setup and hold
     - 1.5 ns and 0.8 ns
     -

From these the controller keeps the following spacings between column
commands and before a PRECHARGE.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
     - Reason
   * - READ or WRITE
     - next READ or WRITE in the same direction
     - 8
     - burst length, so bursts follow each other without a gap
   * - WRITE
     - READ
     - 8
     - the last write beat is taken in the cycle before
   * - READ
     - WRITE
     - 12
     - the memory releases DQ by 94.3 ns after the edge that launches the
       READ (10 cycles, the clock shift and its output path, the skew, two
       board traces and tHZ), and the FPGA drives it from 99.1 ns (External
       Interface Timing, DQ turnaround)
   * - READ
     - PRECHARGE, same bank
     - 8
     - an earlier PRECHARGE cuts the burst at CAS latency 3
   * - WRITE
     - PRECHARGE, same bank
     - 9
     - 7 beats after the WRITE and tWR

Start and restart
-----------------

The controller leaves every ``mem`` reset with the same sequence: PRECHARGE
ALL, eight AUTO REFRESH commands tRFC apart, and LOAD MODE with 0x033 (burst
of 8, sequential, CAS latency 3, burst writes). The sequence never assumes
which banks are open, so a reset in the middle of traffic leaves the memory
in a known state.

The controller waits 25,000 cycles (200 us) before the sequence when its
``sdram_cold`` input is set, which makes the start the full power-up
sequence of the memory. In the top level that input is the reset unit's
``power_wait``. It is set when the image is loaded and after an outage of
the PLL's LOCK of 1,365 ``ref`` cycles (54.6 us) or more, whether a lock
loss or the reset pin caused it, and it is cleared once the reset unit sees
``sdram_initialized``. The specification derives the limit (Clocks and
resets). Every other start meets a memory that keeps its supply and its
mode register and may have a row open, so it issues PRECHARGE ALL in its
first cycles. A row that was open when the reset came is therefore closed
within tRAS max (100 us) of its ACTIVE, unless the clock stop itself lasts
longer.

The reset unit marks the SDRAM contents as lost with a flag of its own,
also named ``sdram_cold``, in the ``ref`` domain. It sets the flag at
power-up and at the reset pin, when the PLL lock stays lost for 40 us or
more, which is the contents limit of the specification (Clocks and resets),
and in maintenance, and clears it once it sees ``sdram_initialized`` with
maintenance off. The engine, the MAC, the trace unit and the knobs take
that flag. The controller does not, so a loss of the contents alone never
makes it wait. The unit takes its ``sdram_cold`` input into ``mem`` through
a synchronizer that reads as set in reset, so a start always sees the input
as it was before the reset ended. The controller sets
``sdram_initialized`` when it enters the running state and clears it at
every ``mem`` reset.

.. list-table::
   :header-rows: 1

   * - Start
     - Contents
     - Sequence
     - Time to running
   * - first start after the image is loaded, LOCK outage of 54.6 us or
       more (lock loss or reset pin)
     - lost
     - wait, PRECHARGE ALL, 8 refreshes, LOAD MODE
     - about 201 us after the ``mem`` reset ends
   * - reset pin with a shorter outage, lock lost for 40 to 54.6 us, knob
       restart or leave in maintenance
     - lost
     - PRECHARGE ALL, 8 refreshes, LOAD MODE
     - about 0.6 us
   * - ``mem`` reset pulse, lock lost for less than 40 us
     - kept
     - PRECHARGE ALL, 8 refreshes, LOAD MODE
     - about 0.6 us

The eight refreshes also make up for refreshes missed while the controller
was in reset. SDRAM contents therefore survive a ``mem`` reset that lasts
less than eight refresh intervals (62 us). The reset unit's pulse is far
shorter, and a lock loss is judged as above. The register target keeps
answering during the sequence, with bit 0 of ``STATUS`` clear and bit 1 set
during the wait, and the input ring write port stays down until the
controller runs.

The pin registers are parked by ``mem_park`` one cycle before the logic
behind them is reset, and they are reset synchronously to deselect with DQM
high and DQ released. A reset can therefore never put a half-changed
command on the pins.

Maintenance mode
----------------

In maintenance (:doc:`knobs`) the SDRAM unit serves only its access
registers. Two ``ref`` levels of ``dfl_knobs`` drive it, each taken into
``mem125`` through two flip-flops:

- ``ports_held`` holds the ``mem`` side of the six spool port crossings in
  reset (a flip-flop ANDs it into each crossing's ``mem`` reset, so the reset
  is asserted and released on a ``mem125`` edge). Each crossing resets both
  of its sides, so its user sees ``port_up``, ``req_ready`` and ``wd_ready``
  low exactly as after a ``mem`` reset, and the arbiter sees the port down.
  The access port is not held.
- ``capture_late`` selects the capture edge (next section).

``dfl_knobs`` also holds ``mem`` itself in reset (``mem_hold``) while it
steps the clock phase and for 64 ``ref`` cycles after. The reset unit keeps
``sdram_cold`` set throughout maintenance, but maintenance never sets
``power_wait``. A restart after a knob change and the start after leaving
therefore run PRECHARGE ALL, eight refreshes and LOAD MODE without the
200 us wait, so a row that the access registers opened is closed at once.
The start after leaving runs at the chosen setting and loads the mode
register again, which also undoes a LOAD MODE that the memory took from a
mis-sampled command during the scan. The controller never issues a command
while the phase moves, and the host tells from bit 1 of ``MAINTENANCE`` when
the sequence has finished.

Entering maintenance does not restart the controller. It keeps refreshing,
and a burst that a spool port had been granted finishes with every byte
disabled or its read beats dropped, as for any port that goes down.

Refresh
-------

A timer adds one owed refresh every 960 cycles (7.68 us). While a refresh is
owed, the controller starts no new command for a request. It precharges all
banks once their bursts have finished, waits tRP, issues REFRESH and waits
tRFC. A refresh therefore costs about 25 cycles, or 2.6 % of the bandwidth.
The ``REFRESHES`` register counts the refreshes, and bit 0 of ``ERRORS`` is set
if eight are ever owed.

The debt never reaches two in normal operation, so traffic alone cannot set
the late flag. An owed refresh stops work on the head in the cycle after the
timer wraps, and at most one more command (the one decided in the wrap cycle)
is issued. The open banks can then be precharged at the latest 9 cycles after
that command (WRITE to PRECHARGE, which is longer than tRAS and READ to
PRECHARGE), the REFRESH follows tRP later, and a previous refresh has long
passed its tRFC. A refresh is therefore issued within about 15 cycles of
becoming owed, against an interval of 960 cycles. No port, arbiter decision or
pin can delay it, and the timer and the debt restart at every ``mem`` reset.
The flag can only be set if the controller itself stops refreshing. The
top-level test ``sdram_late_refresh`` holds the refresh back from the
testbench to show that the flag and its register work.

Command scheduling
------------------

The controller holds one request, the head. It keeps up to four rows open
and works on the head in this order: it issues the READ or WRITE as soon as
the head's row is open and the spacings allow, it precharges the bank if
another row is open there, and it activates the row if the bank is idle.
Because the head is taken as soon as the column command of the previous
burst is issued, the PRECHARGE and ACTIVE of the next burst happen while the
previous burst moves its eight beats. A row miss in another bank therefore
costs nothing, and only a row miss in the same bank or a turn from reading to
writing leaves the data bus idle.

Every decision is taken from registered flags (a ready flag per wait
counter, the head's open and hit flags), and the command passes through three
registers before the pins. The controller loads the head from the arbiter's
offer register into flip-flops only, and judges it one cycle later, when it
compares the head row with the open row of every bank and sets the open and
hit flags. The head takes part in no decision before then. The ready flags
of the head's own bank are also kept in flip-flops of their own, loaded a
cycle ahead from the next values of the bank flags and of the head, so that no
bank multiplexer lies between the head and the command. A simulation check
stops the run if these flags ever differ from the bank flags that they stand
for. Write beats are popped from the port one cycle
after the WRITE is decided and leave the block RAM of the port one cycle
later, and the extra command registers make up for both.

A write is acknowledged in the cycle in which its last beat enters the pin
register, eleven cycles after the WRITE is decided. Read beats are pushed into
the port crossing ten to seventeen cycles after the READ is decided.

Arbiter
-------

The arbiter offers one burst at a time to the controller. A port can start a
write burst once all eight beats are in its crossing, and a read burst once
its crossing has room for eight more beats beyond those already promised, so
a burst never stalls in the middle.

.. list-table::
   :header-rows: 1

   * - Rule
     - Effect
   * - priority classes
     - the line-rate ports and the trace writer (ports 0 to 2, fixed order)
       go first, then the two lane ports (3 and 4), which alternate, then
       offload and register access (5 and 6)
   * - batches
     - a port keeps the grant for up to four bursts in a row as long as it
       stays in one direction
   * - guard turn
     - every eighth grant goes to a port that rotates over all seven, if it
       can start a burst
   * - spacing
     - grants are at least three cycles apart, because the arbiter's view of
       a port is two cycles old

The arbiter decides a grant only while its offer register is empty, and it
fills the register in the cycle after the decision. The controller empties
it by taking the offer into its head in the same edge in which the arbiter
clears it, so an offer is taken exactly once and a grant can never overwrite
an offer that has not been taken. The decision reads no signal of the
controller, because the controller's ready flag behind its state and refresh
logic made the longest ``mem125`` path of the device.

Registering that decision and the head's hit flag costs one cycle each. An
offer that the controller takes is refilled three cycles later instead of
two, and a new head can issue its first command two cycles after the take
instead of one. Neither delay reaches the data bus in a stream of bursts,
because the controller takes the next offer as soon as it issues the column
command of the head, and the next column command cannot follow for eight
cycles. The ACTIVE of a row miss in an idle bank still issues five cycles
ahead of that column command, where tRCD needs three. Only a burst that
meets an idle controller, or a row miss in the bank of the burst before it,
starts up to two cycles later. The rate run below was repeated with the
change.

When a user domain is reset, its crossing resets and ``port_up`` falls. The
arbiter then flushes the port: it stops granting it, drops its read beats
and acknowledges, and masks every write beat of a burst that the port can no
longer supply, until every burst granted to the port before the reset has
left the controller. Only then does the port take new requests, so nothing of
an old request reaches the restarted user. A request lost this way sets the
port's bit in ``ERRORS``.

Wait bound
~~~~~~~~~~

A port is eligible when it has a request at its head and can start the
burst (all eight beats in a write port, room for eight more beats in a read
port). Eligibility does not depend on when the user works, but it never goes
away by itself. Only the port's own grant takes beats out of a write port or
promises room in a read port, and the user can only add beats or free room.
The arbiter's counts lag those of the crossing by exactly as much as its own
pop and push strobes, so the room is never overstated. A port that becomes
eligible therefore stays eligible until it is granted or its domain is
reset.

The guard turn is every eighth grant, and its port rotates over all seven
ports at every guard turn, whether that port takes it or not. Each port is
therefore the guard port once in every 56 grants. This gives the bound:

    From the first grant decision at which a port is eligible, at most 55
    grants go to other ports before the port is granted.

The bound holds for a port that is ready only some of the time, such as a
write user that sends its beats in gaps or a read user that takes its beats
slowly. The time such a user takes to make its port eligible is its own and
is not part of the bound. With bursts of at most about 20 cycles and two
refreshes in the 56 grants, the wait after eligibility is at most about 9 us.

The arbiter checks both steps in simulation. It stops with a message if a
port's eligibility falls without a grant of that port in the three cycles
before, a fall of ``port_up`` or a flush, and if a port waits for more than
55 grants to other ports, counted from the grant decisions that saw it
eligible. Synthesis leaves the check out.

Pins
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Pins
     - I/O cell
   * - ``sdram_dq``
     - 64
     - output, release and input flip-flops, bidirectional buffer
   * - ``sdram_dqm``
     - 8
     - output flip-flop, set while parked
   * - ``sdram_a``, ``sdram_ba``
     - 15
     - output flip-flop, cleared while parked
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 4
     - output flip-flop, set while parked
   * - ``sdram_cke``
     - 1
     - output flip-flop, held high
   * - ``sdram_clk``
     - 2
     - ODDRX1F on ``clk_sdram``

That makes 72 pins for data and masks and 22 for clocks, address and command,
as the plan counts. Every register is an explicit I/O cell primitive
(``OFS1P3IX``, ``OFS1P3JX``, ``IFS1P3IX``) with ``mem_park`` as its
synchronous set or clear, so that placement cannot move it into the fabric.
Each of the two clock pins drives two chips.

Read capture budget
-------------------

The SDRAM clock is a PLL output that lags ``mem125`` by a fixed shift. The
controller's input flip-flops capture read data on the fourth ``mem125`` edge
after the edge that launched the READ from the output flip-flops. The shift
is chosen so that both the commands and the read data meet their windows. All
FPGA and board figures are assumed until the routed design and the board give
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock period T
     - 8.0 ns
   * - output flip-flop or ODDRX1F, clock to pad (assumed)
     - 1.0 ns to 2.5 ns
   * - skew between the clock pins and any other SDRAM output, board
       included (assumed)
     - 0.4 ns
   * - board trace, each way (assumed)
     - 0.5 ns
   * - input flip-flop setup and hold at the I/O cell clock (assumed)
     - 0.6 ns and 0.3 ns

Commands and write data leave with the same output delay as the clock, so
the SDRAM samples them one shift later. The shift must be at least tIS plus
the skew (1.9 ns) and at most T minus tIH minus the skew (6.8 ns).

Read data of CL3 is valid at the FPGA pins from 2T + shift + 2.5 + 0.5 + 5.4
+ 0.5 ns to 3T + shift + 1.0 + 0.5 + 2.7 + 0.5 ns after the launching edge,
taking the slowest outputs for the start and the fastest for the end. The
capture edge at 4T = 32 ns needs setup, so the start plus 0.6 ns must not be
later than 32 ns, which gives a shift of at most 6.5 ns. It needs hold, so
the end must not be earlier than 32.3 ns, which gives a shift of at least
3.6 ns.

With these assumed figures the middle of the read window is 5.0 ns. The
routed design gives a clock-to-pad delay of 2.66 to 3.04 ns and a DQ input
delay of about 1 ns, both outside the assumptions, and at 5.0 ns the routed
read setup fails by 0.073 ns (External Interface Timing document). The shift
is therefore 4.0 ns (180 degrees), where the routed read setup margin is
0.927 ns and the command setup margin 1.147 ns. With the 500 MHz VCO of
``dfl_pll`` and ``CLKOP_CPHASE`` 3, that is ``SDRAM_CPHASE`` 5 and
``SDRAM_FPHASE`` 0. The margins below are those of the assumed figures at
5.0 ns and are kept to show the derivation.

.. list-table::
   :header-rows: 1

   * - Window
     - Setup margin
     - Hold margin
   * - commands and write data at the SDRAM
     - 3.1 ns
     - 1.8 ns
   * - read data at the FPGA
     - 1.5 ns
     - 1.4 ns

The shift and the capture edge are run-time knobs from release 1.2
(:doc:`knobs`). ``SDRAM_PHASE`` moves the SDRAM clock in steps of 0.25 ns from
the 4.0 ns above, so phase p gives S = 4.0 + 0.25 p modulo 8, and bit 8
selects the capture edge: edge 0 is the fourth ``mem125`` edge after the
launching edge (CAPTURE_DELAY 4, as above) and edge 1 the fifth
(CAPTURE_DELAY 5). The controller takes the edge as its input
``capture_late`` and shifts its read-beat strobe by one cycle for edge 1. It
then also waits 13 cycles instead of 12 from a READ to a WRITE, because the
memory releases DQ a cycle later in the board's round trip that edge 1 is
meant for. The edge changes only while ``mem`` is held in reset, and an
assertion checks in simulation that it never changes while a read is in
flight. The windows of settings that pass and the range of board round trips
that the knob covers are derived in External Interface Timing.

The testbenches place the pads and board of the External Interface Timing
budget between the FPGA pins and the SDRAM model, and check every read beat
against the input flip-flop's setup and hold (run record "SDRAM Read Timing in
Simulation").

Rate
----

The spool testbench (``tb_spool``) measures the rate with the
line-rate ports held to their budgets and the lane and offload ports asking
for as much as they can take, over 100 us that include 13 refreshes.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget (MB/s)
     - Measured (MB/s)
   * - input ring write
     - 125
     - 125.4
   * - output ring read
     - 125
     - 124.8
   * - trace write
     - 100
     - 100.5
   * - input ring read
     - what is left
     - 161.3
   * - output slot write
     - what is left
     - 172.8
   * - trace offload read
     - what is left
     - 90.9
   * - total
     - at least 700
     - 775.0

The total is 1,211 bursts in 100 us on commits ``33b929f`` and ``d589297``,
counted from the READ and WRITE commands that the SDRAM model sees (769.9
MB/s before the grant decision and the head were registered). The 22 % that
is lost goes to refresh, to four idle cycles at each turn from reading to writing, to row misses in
the bank of the burst before, and to the three cycles between grants when a
port's batch ends. The figure comes from Icarus with the timing of the
testbench, and no full-length Verilator run of it exists.

Resources
---------

Placed alone, the unit without its I/O cells takes 3,391 logic cells, 2,420
flip-flops and 6 DP16KD, and meets 167 MHz on every clock on seeds 1 to 4
(``mem_clk`` 171.3 to 181.5 MHz on commit ``d589297``, run record "SDRAM
Out-of-Context Timing on Four Seeds"). No multiplier is used.

The plan gives the unit 3,000 cells and 8 block RAMs, so it is 13 % over in
cells. The six port crossings take about 1,500 cells, because each has a
request crossing and a data crossing with Gray pointers on both sides, and
the plan's figure did not count them. The write beats of the three write
ports are held in block RAM (two DP16KD each), which saved about 300 cells.
The read beats stay in distributed RAM, because their users need first-word
fall-through, which the block RAM's output register does not give, and three
more pairs of block RAMs would exceed the eight of the plan.

Verification
------------

``make sdram-test`` lints the unit with Verilator, runs two testbenches in
Icarus and the spool testbench once more in Verilator, and checks the SDRAM
model's own tRAS bounds on commands that break them. The crossing
testbench checks the FIFO order under random stalls, resets of each side alone (also for one cycle), and the tagged handshake with
answers that come after the source has given up, once with distributed and
once with block RAM. It then resets one side of the handshake 1,600 times,
zero to five cycles after a request is issued or an answer is given, for one
cycle or for up to 30. Every request and answer that is taken must be exactly
the word that was issued with it, and a side must never take one that was not
issued or that both resets dropped. The run fails unless at least 20 requests
were taken after the source went down and 20 answers after the destination
went down, which is the case in which the other side can still copy a word.

The spool testbench runs six port users on their own
drifting clocks against the SDRAM model: region fills, random traffic, byte
masks, a ``mem`` reset asserted in the middle of a cycle, a reset of each user
domain alone with the first request after each reset, a full read-back, the
rate run, the registers with every refused write, a restart with
``sdram_cold`` set (the power-up wait, eight refreshes, ``STATUS`` read
during the wait) and a warm restart. The first start must take the wait as
well. The model must report no error, and the arbiter's own checks of
eligibility and the wait bound must not stop the run.

``make sdram-plant`` runs twelve planted faults (a restart without PRECHARGE
ALL, pin registers cleared asynchronously, a short tRCD, a late capture edge,
no flush of a reset port, a short reset that the far side misses, a far reset
that is ignored, a late answer taken, a request word cleared by the source's
reset, a destination that follows a source reset only after the tag that the
reset changed has arrived, a Gray pointer that is not decoded and a refresh timer that never wraps), and
each is caught.

``make sdram-tb-verilator`` runs the same spool testbench in Verilator, with
DQ as one net and no board delays, and passes (771.2 MB/s in its rate run on
``33b929f``).
The model drives each byte lane of DQ through its own enable. When the model
kept z bytes in its data variable instead, Verilator returned read data that
mixed earlier beats, while Icarus did not.

Limitations
-----------

- A transfer that a port accepts while a ``mem`` reset is still crossing to
  it (at most three cycles of the port's clock) is lost like any other
  request in flight.
- A lock loss of 40 to 44.45 us is treated as a loss of the contents,
  although the contents would survive it.
- The PLL lock is the only sign of a stopped SDRAM clock. A clock that
  stops while LOCK stays high is not seen.
- The register access port moves one 64-bit word per command.
- After a LOCK outage of 54.6 us or more the memory's clock has stopped
  with any open row still open, and the row is closed only after the 200 us
  wait, past tRAS max. The contents count as lost then, so no data depends
  on that row. A reload of the image while the memory keeps its supply
  acts in the same way.
- The maintenance mode holds the spool ports through their crossings' resets,
  so a port user cannot tell a maintenance entry from a ``mem`` reset except
  through ``sdram_cold``.
