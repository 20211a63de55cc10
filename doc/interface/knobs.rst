Run-Time Knobs Interface
========================

``dfl_knobs`` is register target 6 of the register bus, in the ``ref``
domain. It answers every accepted request in the cycle after it takes it,
well within the 16 cycles that a target is allowed. The design and the
outcome of resets and of requests that meet are in :doc:`../spec/knobs`.

Registers
---------

Bits not listed read 0 and are ignored on a write. An address of 0x6000 to
0x6FFF that the table does not list answers with the error response (host
status 0x01) and changes nothing. Every value holds through every reset but
that of ``ref``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x6000
     - ``RX_DELAY``
     - read, write
     - Write: bits 6 to 0 the target tap count, 0 to 127. Read: bits 6 to 0
       the setting reached, bit 8 stepping (reached differs from target),
       bit 9 the DELAYF saturation flag, bits 22 to 16 the target. Reset
       value 0x002A_002A.
   * - 0x6004
     - ``SDRAM_PHASE``
     - read, write in maintenance
     - Write: bits 4 to 0 the phase target in steps of 0.25 ns from the
       static phase of release 1.1, modulo 32, and bit 8 the read capture
       edge (0 is CAPTURE_DELAY 4, 1 is CAPTURE_DELAY 5). Read: bits 4 to 0
       the phase reached, bit 7 stepping (reached differs from target), bit 8
       the capture edge in use, bits 20 to 16 the target. Reset value 0. A
       write while maintenance is off answers with the error response and
       changes nothing.
   * - 0x6008
     - ``MAINTENANCE``
     - read, write
     - Write: bit 0 = 1 enters maintenance, 0 leaves it. Read: bit 0
       maintenance on, bit 1 SDRAM start sequence running (``mem`` held
       by the knob, or the controller has not finished its start sequence
       since its last reset), bit 2 spool ports held not ready. Reset value
       0x0000_0002 (the controller starts after the ``ref`` reset).

The capture edge in use (``SDRAM_PHASE`` bit 8) is the edge presented to the
SDRAM controller. It follows a write 5 ``ref`` cycles after the write, while
the controller is held in reset. Bit 9 of ``RX_DELAY`` follows the cells
through a two-flop synchronizer, so it lags a step by up to 3 cycles.

.. list-table:: Timing, in ``ref`` cycles of 40 ns
   :header-rows: 1

   * - Figure
     - Cycles
   * - receive delay step (DIRECTION set, MOVE high 2, MOVE low 2)
     - 5
   * - LOADN low after the ``ref`` reset ends, then LOADN high before the
       first MOVE
     - 4, then 2
   * - phase step (PHASESTEP low 4, then high for the wait)
     - 4 + 17 = 21
   * - ``mem_hold`` after an ``SDRAM_PHASE`` write or a leave, before the
       edge changes and steps may start
     - 5
   * - ``mem_hold`` after the last phase step, and at least from its start
     - 64
   * - ``sdram_cold_late`` after the rise of ``sdram_cold``
     - 65
   * - ``ports_held`` after the rise of ``sdram_cold_late`` in maintenance,
       and at least after the entry
     - 65
   * - controller start after ``mem_hold`` for a knob change (PRECHARGE ALL,
       8 refreshes, LOAD MODE)
     - about 15
   * - controller start after ``mem_hold`` for a leave (``INIT_WAIT``
       25,000 ``mem125`` cycles, then the same)
     - about 5,030

Module ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_ref`` and the ``ref`` reset (high active, from ``dfl_reset``)
   * - ``rb_*``
     - 
     - 
     - register-bus target port, as in :doc:`../interface`, Register bus
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - 1
     - LOADN, MOVE and DIRECTION of the five receive DELAYF cells
   * - ``delay_flag``
     - in
     - 5
     - the CFLAG outputs of the five cells, asynchronous
   * - ``phase_step``
     - out
     - 1
     - PHASESTEP of the PLL (PHASESEL, PHASEDIR and PHASELOADREG are fixed
       in ``dfl_pll``)
   * - ``capture_late``
     - out
     - 1
     - capture edge for the SDRAM controller, 1 for CAPTURE_DELAY 5,
       changes only while ``mem_hold`` is set
   * - ``pll_locked``
     - in
     - 1
     - PLL locked and settled, from ``dfl_reset``
   * - ``sdram_cold``, ``sdram_initialized``
     - in
     - 1
     - contents-lost flag of ``dfl_reset`` (``ref``), and the controller's
       ``sdram_initialized`` synchronized into ``ref`` by ``dfl_reset``
   * - ``maintenance``
     - out
     - 1
     - maintenance on, to ``dfl_reset``, which holds ``sdram_cold`` set
       while it is set
   * - ``mem_hold``
     - out
     - 1
     - adds a cause to the ``mem`` reset in ``dfl_reset``, and holds
       ``sdram_cold`` set while it is set
   * - ``sdram_cold_late``
     - out
     - 1
     - ``sdram_cold`` with its rise delayed, the MAC's view of a contents
       loss (``ref`` level, set during the ``ref`` reset)
   * - ``ports_held``
     - out
     - 1
     - holds the six spool ports of ``dfl_sdram`` not ready (``ref`` level,
       synchronized in ``dfl_sdram``)

Other units
-----------

The knobs add these ports elsewhere. No MAC file changes, because the MAC
sees maintenance only as a contents loss on its ``sdram_cold`` input, which
``dfl_top`` drives from ``sdram_cold_late``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit, port
     - Meaning
   * - ``dfl_reset``: ``maintenance``, ``mem_hold`` in, ``power_wait``,
       ``initialized_ref`` out
     - ``sdram_cold`` is set while either input is set. ``mem_hold`` is a
       cause of the ``mem`` reset. ``power_wait`` asks the controller for the
       200 us wait, and goes to the ``sdram_cold`` input of ``dfl_sdram``
       (below). Neither input sets it. ``initialized_ref`` is
       ``sdram_initialized`` after the reset unit's synchronizer.
   * - ``dfl_sdram``, ``dfl_spool``: ``ports_held``, ``capture_late`` in
     - ``ref`` levels, each taken into ``mem125`` through two flip-flops.
       The ``sdram_cold`` input of ``dfl_sdram`` is driven by
       ``power_wait``, which is set only when the image is loaded and after
       a LOCK outage of 54.6 us or more.
   * - ``dfl_sdram_ctrl``: ``capture_late`` in
     - replaces the parameter ``CAPTURE_DELAY``
   * - ``dfl_pll``: ``phase_step`` in
     - PHASESTEP, with ``DPHASE_SOURCE`` ``ENABLED``
   * - ``dfl_top``: the ``core_rst_n`` input of ``dfl_sdram``
     - the ``core`` reset, and also held while ``sdram_cold`` is set, taken
       into ``core`` through two flip-flops. It resets the core side of the
       lane input read and slot write port crossings, so both engine ports
       go down in the same cycle at every contents loss.
   * - ``dfl_rgmii_delay`` (new): ``loadn``, ``move``, ``direction`` in,
       ``flag`` (5) out
     - the five DELAYF cells between the receive pins and the MAC. The MAC
       takes the delayed inputs at its ``rgmii_rxd`` and ``rgmii_rx_ctl``
       ports, and ``dfl_rgmii_pins`` no longer has a delay cell of its own.
