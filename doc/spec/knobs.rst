Run-Time Knobs
==============

Two captures of the prototype rest on board figures that no run can measure:
the RGMII receive window, which depends on the primary clock insertion delay,
and the SDRAM read and command windows, which depend on the board's round
trip. Each has a knob that you can move from the host while the image runs:

- the receive delay, one DELAYF setting shared by the five receive inputs
  (RXD 3 to 0 and RX_CTL), 0 to 127 taps, reset value 42,
- the SDRAM clock phase, the dynamic phase of the PLL output that forwards
  the SDRAM clock (CLKOS), 0 to 31 steps of 0.25 ns counted from the static
  phase of release 1.1, together with the read capture edge (CAPTURE_DELAY 4
  or 5), reset value phase 0 on edge 0 (CAPTURE_DELAY 4).

``dfl_knobs`` holds both knobs and the maintenance mode in the ``ref`` domain
and serves them as register target 6 (0x6000 to 0x6FFF). The registers, ports
and cell connections are listed in :doc:`../interface/knobs`. The budgets that
say which settings pass on the assumed board figures are in
:doc:`../io_timing`.

Knob controllers
----------------

Each knob has a register that holds the target setting, a counter of the
setting reached, and a controller that moves the cell one step at a time
until the two are equal. The controller, the target and the counter sit in
``ref`` and are reset only with ``ref``, which is also the only reset of the
cell they track: the DELAYF has no reset, and the PLL is reset only by the
``ref`` reset (``pll_reset``). A reset of ``core``, ``mem``, ``tx``, ``rx`` or
``usb``, a PLL lock loss and a receive clock loss therefore leave the target,
the counter and the cell as they were, and no reset but that of ``ref`` can
cut a step pulse. The ``ref`` reset restores the cell itself: it holds LOADN
low (DELAYF back to DEL_VALUE 42) and RST high (PLL back to its static
phase), and the counters restart at those values, so the counter and the
cell never disagree.

The controllers are timed in ``ref`` cycles of 40 ns. The step pulses are
wider and the waits longer than any figure that the cells are likely to need,
because the stored reference material did not contain the pulse and wait
figures of the vendor documents named below. The step encodings are those of
the vendor primitive descriptions as far as they could be checked, and both
must be confirmed on the bench (see `Limitations`_).

Receive delay
~~~~~~~~~~~~~

The five DELAYF cells (``DEL_MODE`` ``USER_DEFINED``, ``DEL_VALUE`` 42) share
LOADN, MOVE and DIRECTION, so they always hold one setting. The port
description of DELAYF is in the vendor's "ECP5 and ECP5-5G High-Speed I/O
Interface" technical note, section "Input/Output DELAY". The controller uses
DIRECTION 0 to add one tap and 1 to remove one, and steps as follows:

.. list-table:: One receive delay step
   :header-rows: 1

   * - ``ref`` cycle
     - DIRECTION
     - MOVE
     - Reached count
   * - 0
     - set toward the target
     - low
     - old value
   * - 1, 2
     - held
     - high
     - old value
   * - 3
     - held
     - low
     - plus or minus one
   * - 4
     - held
     - low
     - new value

A step therefore takes 5 cycles (200 ns), and the next step can begin in the
following cycle. MOVE is high for exactly 2 cycles (80 ns) and low for at
least 3 cycles (120 ns) between pulses. DIRECTION never changes while MOVE is
high or in the cycle before it rises. A move from 42 to 60 takes 3.6 us, and
the full range 127 steps or 25.4 us.

During the ``ref`` reset LOADN is low, MOVE low and DIRECTION 0. LOADN stays
low for 4 cycles after the reset ends and the first step can begin 2 cycles
after LOADN has risen, so the cells always start from 42. The target and the
counter both read 42 after the reset.

The receive delay can be moved at any time. A frame that arrives during a
move can fail its FCS or be dropped, which has the same effect as a bad frame
on the wire (an open stream aborts, see :doc:`../specification`, Aborts). The
host should therefore move the delay only between streams or during a scan.

The saturation flags (CFLAG) of the five cells each pass a two-flop
synchronizer into ``ref`` and are then combined by OR. Bit 9 of ``RX_DELAY``
shows the result.
The controller never steps below 0 or above 127, so the flag is expected
only at the ends of the range.

SDRAM clock phase
~~~~~~~~~~~~~~~~~

The PLL takes dynamic phase steps with ``DPHASE_SOURCE`` ``ENABLED``. The
phase controls are described in the vendor's "ECP5 and ECP5-5G sysCLOCK
PLL/DLL Design and User Guide", section "Dynamic Phase Adjustment". Each
pulse on PHASESTEP moves the output that PHASESEL selects by one eighth of
the VCO period, 0.25 ns at the 500 MHz VCO of ``dfl_pll``, in the direction
that PHASEDIR gives. PHASESEL is 00 (CLKOS) and PHASEDIR 0 (later) at all
times, and PHASELOADREG is held low. Only CLKOS moves, and the PLL takes its
feedback from CLKOP, so a step moves neither the lock nor any internal clock.
The forwarded SDRAM clock drives only its two ODDRX1F cells, so a step moves
no internal timing path either.

The phase counter counts modulo 32, that is one 125 MHz period of 8 ns, and
the controller always steps later: a move from 31 to 0 is one step. The phase
reached p gives the shift of the SDRAM clock behind ``clk_mem125`` as S = 4.0
+ 0.25 p ns, taken modulo 8.

.. list-table:: One phase step
   :header-rows: 1

   * - ``ref`` cycle
     - PHASESTEP
     - Reached count
   * - 0 to 3
     - low
     - old value
   * - 4
     - high
     - plus one, modulo 32
   * - 5 to 20
     - high (wait)
     - new value

A step takes 21 cycles (840 ns), with PHASESTEP low for exactly 4 cycles
(160 ns) and high for at least 17 cycles (680 ns) before the next pulse. The
longest move, 31 steps, takes 26.0 us. PHASESTEP is high during the ``ref``
reset and the PLL is held in RST then, so the PLL sees no step edge while it
starts.

A step starts only while the PLL is locked and settled (``pll_locked`` of the
reset unit) and only while the controller holds ``mem`` in reset (below). A
lock loss during a step lets the pulse and its wait finish, and the next step
waits until the lock has settled again. The dynamic phase is assumed to stay
in the PLL through a lock loss, because only RST restores the static phase.

Capture edge
~~~~~~~~~~~~

The read capture edge was the parameter ``CAPTURE_DELAY`` of the SDRAM
controller and is now an input of it (``capture_late``). Edge 0 captures the
first read beat on the fourth ``mem125`` edge after the edge that launched
the READ (CAPTURE_DELAY 4) and edge 1 on the fifth (CAPTURE_DELAY 5). On edge
1 the controller also spaces a WRITE 13 cycles after a READ instead of 12,
because the data that it then waits for comes back a cycle later and DQ is
released that much later too.

``dfl_knobs`` drives the edge from a register that changes only while the
controller holds ``mem`` in reset, at least 5 ``ref`` cycles after the hold
began, and the SDRAM unit takes it into ``mem125`` through a two-flop
synchronizer. The controller therefore never sees the edge change while a
read is in flight.

Maintenance mode
----------------

The SDRAM knob may be moved only in maintenance mode, which you enter and
leave through ``MAINTENANCE`` (0x6008). At most phases outside the passing
window the controller's refreshes and commands are mis-sampled, so no SDRAM
content can be trusted across a scan, and nothing of the data path may use
the memory while the phase moves.

Entering
~~~~~~~~

Writing 1 to bit 0 enters maintenance in the next ``ref`` cycle. The reset
unit then holds ``sdram_cold`` set for as long as maintenance lasts, which
declares the SDRAM contents lost exactly as a lock loss of 40 us or more
does:

- the engine's two spool ports (lane input read and slot write) go down at
  once, so its data path restarts from ``in_free`` and ``out_done``,
- MAC receive aborts the open stream with code 14 and restarts its rings and
  credits, whether a stream is open or not,
- the transmit side drops the output ring before its next read and sends no
  status frame from before the loss,
- the trace unit marks an armed or stopped capture broken (``BROKEN`` in
  trace ``CONTROL``), so an unread capture can no longer be taken as good.

The three steps of the loss follow each other in a fixed order, timed in
``ref`` cycles from the rise of ``sdram_cold``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``dfl_top`` takes ``sdram_cold`` into ``core`` and holds the core side
       of the engine's two port crossings in reset. Both ports drop
       ``port_up`` in the same ``core`` cycle.
   * - 65
     - ``dfl_knobs`` raises ``sdram_cold_late``, the only view of the loss
       that the MAC has. The engine has stopped within four ``core``
       cycles of cycle 0, and its last ``in_free`` reaches the receive side
       within five receive clocks, which is 2 us on the 2.5 MHz clock of
       10 Mb/s.
   * - 130
     - In maintenance, ``dfl_knobs`` asserts ``ports_held``. The delay lets
       MAC receive take the loss first, so it aborts for the lost contents
       (code 14) and not for a port that went down, even at 10 Mb/s.

``sdram_cold_late`` falls with ``sdram_cold``. The SDRAM unit takes
``ports_held`` into ``mem125`` and holds the ``mem`` side of the six spool
port crossings (input ring write, output ring read, trace write, lane input read,
slot write, trace offload) in reset, so each port drops ``port_up``,
``req_ready`` and ``wd_ready`` and its user acts as after a ``mem`` reset. A
burst that the arbiter granted before the port went down is finished with
every byte disabled or its read beats dropped, as for any port that goes
down. Only the SDRAM access registers (``ACCESS_ADDR`` to
``ACCESS_COMMAND`` of the SDRAM target) still reach the memory.

Send no input while maintenance is on. Input frames are dropped and counted
in ``DROPS`` until the leave has finished, whatever the credit of the entry's
status frame.

Entering does not restart the controller. It keeps refreshing at the phase
and edge in use, and the access registers can be used at once.

Moving the SDRAM knob
~~~~~~~~~~~~~~~~~~~~~

A write to ``SDRAM_PHASE`` in maintenance takes the new phase target and
edge and restarts the controller, whether or not the value changed:

#. ``dfl_knobs`` raises ``mem_hold``, which the reset unit adds to the
   causes of the ``mem`` reset. The SDRAM pins are parked at deselect with DQM
   high and DQ released within 5 ``mem125`` cycles.
#. 5 ``ref`` cycles after the hold began, the new edge is presented to
   ``mem`` and phase steps may start.
#. The phase steps to its target, one step every 840 ns.
#. The hold lasts until the last step's wait has ended and for 64 ``ref``
   cycles (2.56 us) after that, and at least 64 cycles in all.
#. ``mem`` leaves reset, and the controller runs its start sequence at the
   new setting: PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE,
   without the 200 us wait.

Bit 1 of ``MAINTENANCE`` reads 1 from the write until the controller has
finished that sequence (about 0.6 us after the hold ends, so at most about
30 us after the write). Every knob change in maintenance therefore re-runs
the initialization, and a pattern test that starts after bit 1 has cleared
starts from a memory whose banks, refresh state and mode register have just
been set at the setting under test. The phase never steps while the
controller issues commands, so a command is mis-sampled only through the
setting itself, never through a step in the middle of a command. Contents
written before the write are not kept, because the memory was run at
another phase before.

The 200 us wait is left out on purpose. The memory keeps its supply and
clock, and the wait would postpone 25 refreshes and keep a row that the
access registers opened past tRAS max (100 us). The reset unit therefore
keeps the controller's own wait flag (``power_wait``) apart from
``sdram_cold``: it is set by the ``ref`` reset, by a lock loss of 40 us or
more and by a leave of maintenance, but not by a knob change, and it is
cleared, as ``sdram_cold`` is, once ``sdram_initialized`` is seen.

A write to ``SDRAM_PHASE`` while maintenance is off answers with the error
response (host status 0x01) and changes neither the target nor the edge.

Leaving
~~~~~~~

Writing 0 to bit 0 leaves maintenance in the next ``ref`` cycle. The
controller is restarted as for a knob change, ``mem_hold`` for 64 ``ref``
cycles (longer if the phase is still stepping), but then runs the whole
power-up sequence at the setting reached, with the 200 us wait
(``power_wait`` is set because maintenance is already off). The wait
postpones refresh, so the SDRAM model reports a starved refresh for every
62.5 us of it (three per leave), and a row that the access registers opened
less than one refresh interval (7.7 us) before the leave stays open past
tRAS max and is reported once. Both only cost contents, which count as lost.
To avoid the second report, leave at least 8 us after the last access. ``sdram_cold`` stays set throughout, and the
reset unit clears it once it sees ``sdram_initialized`` again. ``ports_held``
stays set until ``sdram_cold`` has cleared, so the spool ports come up only
after the power-up sequence has finished at the chosen setting. The rings and
credits then start empty, as after a long lock loss.

Resets and requests that meet
-----------------------------

The outcome of each reset during a step, a scan or maintenance follows. A
scan is a sequence of host accesses, so a reset during a scan acts as during
the access that it meets. The host tool must check ``RESET_STATUS`` and the
knob registers before it trusts a step of its scan.

.. list-table:: Resets
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``core``
     - No effect on the knobs, the cells or the maintenance state.
   * - ``mem``
     - No effect on the knobs, the cells or the maintenance state. In
       maintenance the controller restarts with PRECHARGE ALL, refresh and
       LOAD MODE and without the 200 us wait, as outside maintenance, and
       bit 1 of ``MAINTENANCE`` reads 1 until it has finished. A ``mem`` reset pulse that overlaps
       ``mem_hold`` ends with the later of the two. Outside maintenance the
       ``mem`` reset acts as before (Clocks and resets).
   * - ``tx``, ``rx``, ``usb``
     - No effect on the knobs, the cells or the maintenance state. A receive
       delay step goes on while ``rx`` is in reset or its clock is stopped.
       A ``usb`` reset can lose the reply to a knob write, but the write has
       taken effect once its request has crossed into ``ref``.
   * - PLL lock loss
     - ``core``, ``mem`` and ``tx`` reset as before, the knobs keep their
       targets and counts and the receive delay keeps stepping. A phase step
       that has begun finishes its pulse and wait, and the next step waits
       for the lock to settle. The PLL keeps its dynamic phase (assumed). In
       maintenance ``sdram_cold`` is already set. A lock loss of 40 us or
       more sets ``power_wait`` and the controller runs the whole power-up
       sequence when ``mem`` leaves reset, and a shorter one restarts it
       without the wait.
   * - ``ref`` (power-up or the reset pin)
     - Every domain resets. The PLL returns to its static phase and the
       DELAYF to 42 through RST and LOADN, and the knobs restart at phase 0,
       edge 0, receive delay 42 and maintenance off. A step pulse cut by the
       ``ref`` reset is undone by RST or LOADN, so it leaves no uncounted
       step.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``RX_DELAY`` written while the delay is stepping
     - The new target replaces the old one at once and reads back in bits
       22 to 16. The step in progress finishes, and the next step goes toward
       the new target, so the delay can turn round without passing the old
       target.
   * - ``SDRAM_PHASE`` written in maintenance while the phase is stepping
     - The new target and edge replace the old ones at once. The step in
       progress finishes, the hold is extended, and the edge presented to
       ``mem`` changes in the cycle after the write, or once the hold has
       lasted 5 cycles if it began less than 5 cycles before. The
       controller restarts once, after the last step.
   * - ``SDRAM_PHASE`` written while maintenance is off, or in the cycle in
       which it is left
     - error response (status 0x01), nothing changes. A write and a
       ``MAINTENANCE`` write are never in one cycle, because the host port
       has one access outstanding.
   * - ``MAINTENANCE`` bit 0 written 1 while on, or 0 while off
     - nothing changes, and the controller is not restarted
   * - ``MAINTENANCE`` bit 0 written 1 while the power-up sequence of a
       leave is still running
     - Maintenance is on again, ``ports_held`` stays set and the sequence in
       progress runs to its end. The ports never come up in between.
   * - ``MAINTENANCE`` bit 0 written 0 while the phase is stepping
     - Maintenance ends at once, the phase steps on to its target, and the
       controller restarts after the last step as for a leave.
   * - maintenance entered with a stream open, committed blocks in the input
       ring, unacknowledged output slots, or a capture armed or stopped and
       unread
     - The stream aborts with code 14 and the status frame names the last
       committed block. The input ring is emptied back to ``in_free`` and the
       output ring forward to ``out_done``, as for a lock loss. Blocks that
       the engine had dispatched are dropped with its data path, which
       restarts before the ring is emptied, so the engine reads nothing
       beyond ``in_commit``. The capture is marked broken and an offload
       returns nothing of it as good. After the leave the host sends the
       lost blocks again as new blocks. The host must hold its input from
       the entry until bit 2 of ``MAINTENANCE`` has cleared after the leave,
       because a frame sent in between is dropped at the held port or lands
       in a ring that the scan overwrites.
   * - ``mem`` reset or PLL lock loss in maintenance
     - See the table above. Maintenance stays on, the ports stay held, and
       the controller comes back at the setting reached.

Cell models
-----------

The installed cell library has DELAYF as a black box, and its EHXPLLL model
has no dynamic phase. ``tb/models/ecp5_sim.v`` therefore contains models of
both, written from the port descriptions above. Neither was compared with the
device.

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
   * - DELAYF
     - Delays A by 25 ps per tap (the nominal step of the External
       Interface Timing budget, not taken from a vendor figure). LOADN low
       sets the tap count to DEL_VALUE. A falling edge of MOVE adds a tap
       for DIRECTION 0 and removes one for DIRECTION 1, stopping at 0 and
       127, and CFLAG is set while the count sits at the end it was moved
       to. The model reports an error when MOVE is high for less than 30 ns
       or low for less than 30 ns between pulses, or DIRECTION changes while
       MOVE is high.
   * - EHXPLLL
     - With ``DPHASE_SOURCE`` ``ENABLED``, a rising edge of PHASESTEP after a
       low pulse moves the output that PHASESEL selects by one eighth of the
       VCO period, later for PHASEDIR 0 and earlier for 1. RST restores the
       static phases. The model reports an error for a PHASESTEP low pulse
       shorter than 4 VCO periods.

The models time the steps in simulation only. The RTL view of
``dfl_rgmii_pins`` now uses the cells in every build, so the top-level
testbench sees the receive delay and the SDRAM phase move.

Simulation checks
-----------------

The controllers carry assertions that are compiled in simulation only
(``ifndef SYNTHESIS``). Each stops the simulation with an error message:

- a MOVE pulse that is not exactly 2 cycles high, or a MOVE while LOADN is
  low,
- a receive delay count outside 0 to 127, or a step from 0 down or 127 up,
- a PHASESTEP pulse that is not exactly 4 cycles low, or a phase step while
  ``mem_hold`` is low,
- in the SDRAM controller, a change of ``capture_late`` while a read is in
  flight.

Resources
---------

Synthesis of commit ``cc7a794`` gives ``dfl_knobs`` alone 112 LUT4, 25
CCU2C and 93 flip-flops. The whole design grows from 48,990 to 49,281 LUTs in
the synthesis estimate (+291, of which LUT4 +233 and CCU2C +29) and from
27,491 to 27,701 flip-flops (+210) against the ``main`` branch at
``cc35e4e``. The rest of the growth is the sixth handshake crossing of the
host port, the synchronizers and port reset flip-flops of the spool, and the
capture edge of the controller. In the utilization table the knobs and the
DELAYF cells count in the row "Clock, reset and macro wrappers, counters",
the crossing in the USB bridge row and the spool changes in the SDRAM row.
No block RAM is added, and neither the lanes nor the trace unit change.

Verification
------------

``make knobs-tb`` runs the controllers with the reset unit, ``dfl_pll`` and
``dfl_rgmii_delay`` against the cell models in Icarus, with a stand-in for
the SDRAM controller that reports ``sdram_initialized`` 2 us after each
``mem`` reset. It checks the reset values, a receive delay move and a turn
in mid-move with the model's delay measured at 42, 60 and 0 taps, the
saturation flag at 0, the refused phase write, maintenance entry, a phase
step to 3 on edge 1 and a wrap to 1 with the CLKOS shift measured against
CLKOP, the leave with the ports held until ``sdram_cold`` clears, and the
``ref`` reset. It times ``sdram_cold_late`` and ``ports_held`` from the
rise of ``sdram_cold`` at the entry. ``make knobs-plant`` plants four faults
in ``dfl_knobs`` (a PHASESTEP pulse of 3 cycles, a reversed DIRECTION, ports
released at the leave, and ``sdram_cold_late`` without its delay) and fails
unless the testbench catches each.

The top-level tests of the knobs (scans on board models with moved windows,
the persistence of a scanned setting through link loss, ``rx`` and ``mem``
resets and lock loss, the maintenance case and the identification read) are
written from this document in the top-level testbench. On commit ``1d79030``
``identification`` passed, and ``phase_write_outside_maintenance``,
``maintenance_drops_spool``, ``knob_write_while_stepping``,
``rx_scan_moved_window`` and ``sdram_scan_moved_window`` failed. The first
failed on a code-14 status frame right after the SDRAM power-up, which
``basic`` shows on that commit too, the third because the test writes
``SDRAM_PHASE`` after the leave, which this document refuses, and the fourth
and fifth on the host tool's interface (no ``Pause`` in ``dflhost.bench``,
and ``sdram_scan`` takes no ``restart_pause``). The second timed out waiting
for its trace capture before it entered maintenance. Before that merge, a
trial of the same flow (identification, the refused phase write, entry with
blocks in flight, pattern tests at phases 0, 2, 8, 28 and 3 on edge 1, and
the leave) passed, with read misses reported by the SDRAM model exactly at
phase 8 and at phase 3 on edge 1, where the budget fails.

Limitations
-----------

- The pulse and wait figures of DELAYF and of the PLL's dynamic phase, the
  DELAYF DIRECTION encoding, the PHASESEL and PHASEDIR encodings and the
  PHASESTEP edge were not found in the stored reference material. The
  controllers use wide pulses and long waits so that any reasonable figure is
  met, and drive pulses whose two edges are far apart, so that either edge can
  be the active one. If an encoding is reversed on the device, the receive
  delay or the phase reached reads back mirrored about its reset value; the
  scans still find the window, but the budget's mapping from setting to time
  is then wrong. Check both on the bench before trusting the read-back.
- That the PLL keeps its dynamic phase through a lock loss is assumed.
- The DELAYF per-tap delay of the model is the assumed 25 ps of the budget.
