Out-of-Context Timing of the MAC, Second Pass
=============================================

The slot-error, contents-loss, interrupt and port-hold fixes of release 1.1
left the MAC core well below its 167 MHz target on both main clocks. This
pass shortened the worst paths of ``rx`` and ``mem125`` one at a time and
timed ``dfl_mac_core`` after each change with ``make mac-ooc-seeds``. That
target runs ``flow/ooc.sh`` on seeds 1 to 4 side by side with the file list
of ``make mac-ooc`` (LFE5U-85F, speed grade 8, CABGA756, ``--placer
static``, yosys 0.69, nextpnr-ecp5 0.11.1) and judges ``rx``, ``mem125``
and ``txc`` against 167 MHz and ``core`` against 67 MHz. The starting point
is commit ``f472695``, which already registers the output ring reader's
restart and skip decisions.

Causes and fixes
----------------

Every change below passed ``make mac-test`` (lint, host tests and the 22
MAC testbench cases) before it was timed. Where a register stands in for an
expression whose inputs can move in between, the RTL has a simulation stop
that compares the two, and each stop was seen to fire once on a copy of the
RTL with the register deliberately wrong.

- The reader's descriptor fields and beat buffer took each read beat in the
  cycle it arrived, behind a lookup of its tag in a 32-entry queue. The beat,
  its tag and its number are now registered first (``f2d996f``). A slot's
  frames are therefore offered to the framer one cycle later, which no
  document states as a figure, and a restart still waits for every beat
  because the registered restart condition comes a cycle after the last
  beat's tag is counted off.
- The reader's burst count added the request decision into a carry chain.
  Both steps are now summed ahead and the decision only selects
  (``e7f6dac``).
- The receive side added one to the next stream's first block in the cycle
  that the drain ended. The sum is now formed a cycle ahead (``2e3ef66``).
- The destination and EtherType checks decoded the byte position in the same
  cycle as the compare, and the device address went through a six-way byte
  select. The windows now open a byte ahead, and the address is shifted out
  of a register loaded between frames (``cc112b3``). A frame is therefore
  judged against the device MAC held in the cycle before its first byte,
  which the MAC interface document now states.
- The drain code, record flag and flush pulse were loaded behind the abort
  decision, which took seven LUT levels to their enables. They now follow
  the abort choice in every cycle of a stream, and only the drain reads
  them (``6a3a1f4``).
- The trace event crossing, which both MAC sides use, fed the FIFO's late
  ready flag into an 8-bit adder before the FIFO data, and decoded a non-zero
  loss count before the FIFO push. The count is now summed both ways ahead,
  from a single adder, and its non-zero flag is a flop (``9c03890``,
  ``4e76756``, ``7fa88a0``). These three changes were proved equal to the
  crossing of ``f472695`` with ``equiv_make``, ``equiv_simple``,
  ``equiv_induct`` and ``equiv_status -assert`` in yosys. A copy with a
  wrong count entry failed that proof with 8 unproven cells.

The top-level tests ``basic``, ``stalls``, ``bad_slot_descriptor``,
``slot_error_flag``, ``pll_lock_loss_100us``, ``reset_core_midtraffic``,
``reset_mem_midtraffic``, ``credit_frame_lost``, ``bad_record_length``,
``phy_interrupt``, ``trace_losses``, ``output_resend_after_link`` and
``link_loss_frame20`` passed on ``7fa88a0`` (``tb/top/run.py run --jobs 2``
after ``make top-tb-build``). ``output_resend`` and
``link_loss_and_return`` are MAC testbench cases, not top-level tests, so
the top-level run reported them as missing, and they passed in ``make
mac-test``.

Results
-------

.. list-table:: Achieved frequency, MHz
   :header-rows: 1

   * - Seed
     - mem125, ``f472695``
     - mem125, ``7fa88a0``
     - rx, ``f472695``
     - rx, ``7fa88a0``
   * - 1
     - 137.85
     - 158.70
     - 152.86
     - 154.82
   * - 2
     - 136.48
     - 178.32
     - 146.67
     - 156.79
   * - 3
     - 147.82
     - 177.18
     - 148.30
     - 162.58
   * - 4
     - 144.36
     - 157.51
     - 145.07
     - 146.20

``txc`` (250.1 to 273.6 MHz) and ``core`` (184.3 to 220.2 MHz) met their
targets on every seed of every run. The steps between give this
spread, each over seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - mem125 (MHz)
     - rx (MHz)
     - LUTs
     - Flip-flops
   * - ``f472695``
     - start
     - 136.5 to 147.8
     - 145.1 to 152.9
     - 6,970
     - 5,490
   * - ``9c03890``
     - beat register, drain block sum, crossing sums
     - 153.9 to 169.6
     - 142.5 to 156.3
     - 7,018
     - 5,591
   * - ``cc112b3``
     - burst count steps, header windows
     - 141.6 to 166.5
     - 146.0 to 164.4
     - 7,062
     - 5,642
   * - ``4e76756``
     - drain registers without enable, crossing flag
     - 156.3 to 167.4
     - 153.2 to 159.8
     - 7,067
     - 5,644
   * - ``7fa88a0``
     - crossing count from one adder
     - 157.5 to 178.3
     - 146.2 to 162.6
     - 7,057
     - 5,644

The worst ``mem125`` path of ``f472695`` on seed 2 and the worst ``rx``
path of ``7fa88a0`` on seed 4 read:

.. code-block:: text

   fmax: clk_mem125                       136.48 MHz against 167.00 MHz MISSED
         source u_reader.tag_read, sink u_reader.descriptor_ok inputs, 1.65 ns logic, 5.67 ns routing
   clocks: clk_rx       146.20 MHz against 167.00 MHz MISSED
         source u_rx.state, sink u_rx.free_units, 1.85 ns logic, 4.99 ns routing

The same netlist spreads by 12 % between seeds on ``mem125`` and by 11 % on
``rx``, more than most single changes moved it. ``cc112b3`` lost 20 MHz of
``mem125`` on seed 1 with no change on that clock, and ``7fa88a0``, which
only touched the crossing, lost 13 MHz of ``rx`` on seed 4.

Paths left
----------

The worst paths of ``7fa88a0``, each 6 to 7 ns, are:

- ``rx`` on seeds 1, 2 and 4: the stream state through ``rewinding`` and
  ``commit_view`` into the two 20-bit subtractions of ``free_units``.
  Registering the free space of both views and selecting with the
  registered ``rewinding`` would keep the same cycle.
- ``rx`` on seed 3: the byte position compare with zero into the enables
  of the 48 device address flops that ``cc112b3`` added, 1.12 ns of logic
  and 5.04 ns of routing. A flag for position zero, set by the frame end and
  cleared by a byte, would take the compare out of that path.
- ``mem125`` on seed 1: the framer's start flag into the enables of its
  header registers (1.12 ns of logic, 5.19 ns of routing), and on seed 3
  the reader's queue tail through the frame queue into the framer's
  registers.
- ``mem125`` on seed 2: the reader's ``frame_fits``, and on seed 4 the
  slot size compare of ``descriptor_ok`` from the registered beat.

The two ``rx`` fixes named above were tried together on a copy of the
``7fa88a0`` sources outside the repository. The copy passed the 22 MAC testbench cases and gave ``rx``
154.63, 158.05, 163.61 and 151.75 MHz on seeds 1 to 4 (``mem125`` 181.75,
151.88, 173.76 and 172.89 MHz, on logic that it did not touch). Its worst
``rx`` paths moved to the header class, the payload take and the frame
cost, again 6.1 to 6.6 ns with 65 to 83 % routing. It was not committed,
because the top-level tests could not be run on it in the time left.

Not met, not checked
--------------------

- No seed meets 167 MHz on ``rx``, and only seeds 2 and 3 meet it on
  ``mem125``, so the MAC still misses its out-of-context target.
- The ring writer (``dfl_ring_writer``) was not changed, although its
  buffer read start was the worst ``rx`` path of ``4e76756`` on seed 3.
- The crossing change also reaches the USB bridge's event crossing in the
  top level. Its trace tests were not run here apart from
  ``trace_losses``.
- The full device was not placed and routed with these sources.

Taken out of release 1.1
------------------------

The MAC changes of this pass were merged into ``f49b873`` and placed and
routed there on seeds 1 to 4: every seed met every clock, with ``mem125``
at 145.62, 147.17, 130.01 and 129.60 MHz and ``rgmii_rxc`` at 144.36,
132.91, 148.54 and 147.73 MHz. The release run of that commit (run record
"Release 1.1, MAC Timing Pass") passed 24 of its 25 steps but failed
``utilization-growth``: the trace unit grew by 218 LUTs against its
allowance of 204, because the event crossing's sums, which count in the
trace unit's row, took 21 LUTs more than on ``4ad067e``. The RTL of this
pass was therefore taken out again, and release 1.1 is ``4ad067e``, on
which the same step gave +197 LUTs. The pass stays in the history
(``7fa88a0`` and the commits before it) for a later release, with the
crossing change to be made within the trace unit's allowance.
