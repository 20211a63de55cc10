Trace Unit with the Sequenced Trigger, Timing and Size
======================================================

The sequenced trigger and the counted crossing losses were timed out of
context on four seeds and measured against release 1.0 (commit
``3c9eae8``). The final RTL is that of commit ``d3f258d``. Its trace unit
(``dfl_trace_unit`` and what it instantiates) is that of ``2a83407``, and
its later change lies in ``dfl_trace_cross``, which the MAC and the top
level instantiate. The later change allows the trace unit at most 204 more
LUTs and 174 more flip-flops than the 2,047 LUTs and 1,744 flip-flops of the
release run, and no new block RAM.

Timing
------

``flow/ooc.sh dfl_trace_unit`` ran on seeds 1 to 4 side by side for
``3c9eae8`` and ``2a83407``, with the RTL exported by ``git archive``. The script constrains both
clocks at 167 MHz, and ``tb/trace/clock_targets.py`` then judges
``core_clk`` against 67 MHz and ``mem_clk`` against 167 MHz. The unit is
synthesized with its default parameters (a second queue entry on every
source, no crossed source).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``core_clk``, 1.0 (MHz)
     - ``core_clk``, ``2a83407`` (MHz)
     - ``mem_clk``, 1.0 (MHz)
     - ``mem_clk``, ``2a83407`` (MHz)
   * - 1
     - 76.72
     - 77.48
     - 193.84
     - 192.42
   * - 2
     - 74.47
     - 70.32
     - 181.26
     - 180.02
   * - 3
     - 72.44
     - 73.24
     - 181.23
     - 182.92
   * - 4
     - 75.28
     - 72.50
     - 184.54
     - 184.71

Every seed meets both targets. The earlier commit ``e6096e0``, which
differs by one term of the window compare, gave 71.04 to 73.95 MHz and
170.77 to 189.50 MHz on the same seeds. The worst ``core_clk`` path of
``e6096e0`` on seed 2 (14.08 ns of the 14.93 ns at 67 MHz) runs from the
slot register through the round-robin pick and the event word into the
trigger and sequence compares, and ends at the clock enable of the trigger
registers. The sequence adds about two LUT levels to that path, which
release 1.0 already had. The ring writer was not changed, so the spread of
``mem_clk`` comes from placement.

.. code-block:: text

   clocks: core_clk      70.32 MHz against 67.00 MHz met
   clocks: mem_clk      180.02 MHz against 167.00 MHz met

MAC with the loss counts
~~~~~~~~~~~~~~~~~~~~~~~~

The MAC event lines gained the count of left-out events and both MAC
crossings the loss count, so ``dfl_mac_core`` was also run out of context
with the file list of ``make mac-ooc`` at 167 MHz, on seeds 1 to 3 of
``d3f258d`` and of ``3c9eae8``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_rx`` (MHz)
     - ``clk_mem125`` (MHz)
     - ``clk_core`` (MHz)
   * - ``3c9eae8``, seed 1
     - 157.11
     - 158.81
     - 191.17
   * - ``3c9eae8``, seed 2
     - 154.87
     - 171.17
     - 202.80
   * - ``3c9eae8``, seed 3
     - 145.41
     - 171.03
     - 215.89
   * - ``d3f258d``, seed 1
     - 152.14
     - 173.10
     - 217.25
   * - ``d3f258d``, seed 2
     - 152.63
     - 157.95
     - 211.06
   * - ``d3f258d``, seed 3
     - 158.83
     - 145.12
     - 215.24

Release 1.0 already misses 167 MHz here (a known issue of the MAC). In
every run the worst ``rx`` path runs inside the receive side into the ring
writer's marker block (from ``u_rx.record_first``, and from ``u_rx.h_abort``
in release 1.0), not through the event select or a crossing. The worst
``mem125`` path of seed 3 (6.89 ns) runs inside the transmit framer, from
``u_tx.choose_credit`` to the clock enable of ``u_tx.payload_bytes``, in
four LUT levels and mostly routing. ``rx`` spreads over 145.4 to 157.1 MHz
in release 1.0 and 152.1 to 158.8 MHz here. ``mem125`` spreads over 158.8
to 171.2 MHz in release 1.0 and 145.1 to 173.1 MHz here. Seed 3's worst
``mem125`` path does not pass through the event lines, and whether their
added flip-flops pushed the framer's placement there was not checked.
The full device needs 125 MHz.

Size
----

Three measurements were made, because the first one turned out not to
measure the trace unit's own growth.

The whole design was synthesized with ``flow/synth.sh``'s command, packed
with ``nextpnr-ecp5 --pack-only`` and counted with ``flow/utilization.py``.
Packing alone gives the same cell counts as the routed release run. For
``3c9eae8`` it gave exactly the release 1.0 table (2,047 LUTs, 1,744
flip-flops, 5 block RAMs for the trace unit, 50,728 LUTs in all).

.. list-table:: ``flow/utilization.py`` on the packed whole design
   :header-rows: 1

   * - Commit
     - Trace LUTs
     - Trace flip-flops
     - Lane 1 LUTs
     - Total LUTs
   * - ``3c9eae8`` (release 1.0)
     - 2,047
     - 1,744
     - 6,355
     - 50,728
   * - ``d512f32`` (first sequencer)
     - 1,647
     - 1,591
     - 6,381
     - 51,097
   * - ``e6096e0``
     - 2,501
     - 1,865
     - 6,642
     - 51,042

The trace unit moved by -400 and then +454 LUTs, and lane 1, whose RTL did
not change, by +287. The cells that ABC makes are unnamed, and the packed
cells take their names from nets, so a cell at a unit boundary can land in
either unit. In ``d512f32``, for example, the cells named under ``u_trace``
held 1,435 flip-flops against 1,596 in release 1.0, although the change had
added 112, because the others took names of engine and bridge nets. These
figures therefore do not show the growth of the trace unit, in either
direction.

With ``keep_hierarchy`` set on every ``dfl_trace*`` and ``dfl_lane*`` module
before ``synth_ecp5`` and a ``flatten`` after it, the four lanes give
identical rows in both commits (6,671 LUTs each), and the cells under
``u_trace``, ``u_trace_sdram`` and ``u_trace_bridge`` are counted by their
instance path. The trace row of ``flow/utilization.py`` is still not used,
because 32 flip-flops of the bridge took names of the ``usb_ev_data`` nets
in that run and count as trace by the ``\w+_ev_\w+`` rule.

.. list-table:: Cells under the trace instances, hierarchy kept
   :header-rows: 1

   * - Instance
     - LUTs, 1.0
     - LUTs, ``d3f258d``
     - Flip-flops, 1.0
     - Flip-flops, ``d3f258d``
   * - ``u_trace``
     - 2,234
     - 2,477
     - 1,627
     - 1,739
   * - ``u_trace_bridge``
     - 77
     - 105
     - 81
     - 92
   * - ``u_trace_sdram``
     - 299
     - 299
     - 189
     - 189

The third measurement synthesized each module alone with the top-level
parameters (``QUEUED`` 0000_0111, and ``CROSSED`` 0000_1010 where it
exists), and the bridge crossing inside a wrapper that ties ``src_lost`` to
0 as the top level does, and packed it with ``--out-of-context
--pack-only``.

.. list-table:: Each part synthesized alone, LUTs and flip-flops
   :header-rows: 1

   * - Part
     - 1.0
     - ``e6096e0``
     - ``d3f258d``
   * - ``dfl_trace_unit``
     - 2,318 and 1,627
     - 2,445 and 1,739
     - 2,467 and 1,739
   * - bridge ``dfl_trace_cross``
     - 79 and 81
     - 121 and 89
     - 105 and 89
   * - ``dfl_trace_sdram``
     - 337 and 189
     - 337 and 189
     - 337 and 189
   * - Growth over 1.0
     -
     - +169 and +120
     - +175 and +120

Every part keeps its 5 block RAMs (``dfl_trace_unit``) or none. The growth
of ``d3f258d`` is +175 LUTs and +120 flip-flops on this measure against the
allowance of 204 and 174, which also has to hold the writer's change, not
in these figures. With the hierarchy kept it is +271 LUTs and +123
flip-flops (+264 and +123 for ``e6096e0``), where the bridge keeps the
logic of its unused ``src_lost`` and ``dfl_trace`` is synthesized apart
from the rest of the unit. That is over the allowance.

The flip-flop figures are exact: 73 for the five sequence registers, 39
for the stage, the count, the window end, the stamp of A and the compare counter,
and 8 for the bridge's loss count. The LUT figures are not. The same
module gave LUT counts up to 84 apart in the two synthesis contexts, and
``2a83407``, which adds one input to one AND term, made
``dfl_trace_unit`` 22 LUTs larger than ``e6096e0``.

Attempts
~~~~~~~~

The first sequencer (``d512f32``) kept the window as a 16-bit down-counter
loaded with ``WINDOW``, chose the next count through a multiplexer when the
window ran out, and treated ``COUNT_A`` 0 as 1. Synthesized alone it made
``dfl_trace_unit`` 2,556 LUTs, 238 over release 1.0. Three changes cut it
to 2,445:

.. list-table::
   :header-rows: 1

   * - Change
     - ``dfl_trace_unit`` LUTs
   * - first sequencer, ``d512f32``
     - 2,556
   * - crossing counts added apart from the queue-full count
     - 2,545
   * - read path by word index (taken back, it gave 2,560)
     - 2,560
   * - ``START_INDEX`` from one subtraction whose borrow gives the minimum
     - 2,514
   * - window kept as its end cycle against the timestamp, count back to 0
       in stage B, ``COUNT_A`` 0 standing for 256 (``e6096e0``)
     - 2,445

Without any sequence logic the unit came to 2,324 LUTs, so the sequencer
of ``e6096e0`` costs about 121 LUTs. Before the last change the read-back
of the new registers and ``CONTROL`` fields took 46 of them. The loss
count of ``dfl_trace_cross`` was then sent together with the losses of its
own cycle, so that it is only ever cleared (``d3f258d``), which took the
bridge crossing from 121 to 105 LUTs.

Not checked
-----------

- No run of the routed whole design was made. The release flow measures
  the growth with ``flow/utilization.py`` on a routed design, which gave
  -400 and +454 LUTs for two versions of this RTL here.
- The writer's change and the ``BROKEN`` bit are not in these figures.
- Hold was not checked apart from the timing report, and the crossing
  paths between the two clocks are not bounded against a figure here.
