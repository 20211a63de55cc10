Trace Unit with the Sequenced Trigger, Timing and Size
======================================================

The sequenced trigger and the counted crossing losses (commit ``e6096e0``)
were timed out of context on four seeds and measured against release 1.0
(commit ``3c9eae8``). The later change allows the trace unit at most 204 more
LUTs and 174 more flip-flops than the 2,047 LUTs and 1,744 flip-flops of the
release run, and no new block RAM.

Timing
------

``flow/ooc.sh dfl_trace_unit`` ran on seeds 1 to 4 side by side for each
commit, with the RTL exported by ``git archive``. The script constrains both
clocks at 167 MHz, and ``tb/trace/clock_targets.py`` then judges
``core_clk`` against 67 MHz and ``mem_clk`` against 167 MHz. The unit is
synthesized with its default parameters (a second queue entry on every
source, no crossed source).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``core_clk``, 1.0 (MHz)
     - ``core_clk``, ``e6096e0`` (MHz)
     - ``mem_clk``, 1.0 (MHz)
     - ``mem_clk``, ``e6096e0`` (MHz)
   * - 1
     - 76.72
     - 73.95
     - 193.84
     - 189.50
   * - 2
     - 74.47
     - 71.04
     - 181.26
     - 176.21
   * - 3
     - 72.44
     - 72.35
     - 181.23
     - 170.77
   * - 4
     - 75.28
     - 72.46
     - 184.54
     - 189.50

Every seed meets both targets. The worst ``core_clk`` path of seed 2
(14.08 ns of the 14.93 ns at 67 MHz) runs from the slot register through
the round-robin pick and the event word into the trigger and sequence
compares, and ends at the clock enable of the trigger registers. The
sequence adds about two LUT levels to the path that release 1.0 already
had, so ``core_clk`` lost 0.1 to 3.4 MHz. The ring writer was not changed,
and the spread of ``mem_clk`` (170.8 to 189.5 MHz) comes from placement.

.. code-block:: text

   clocks: core_clk      71.04 MHz against 67.00 MHz met
   clocks: mem_clk      176.21 MHz against 167.00 MHz met
   path: posedge core_clk -> posedge core_clk 14.08 ns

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
     - LUTs, ``e6096e0``
     - Flip-flops, 1.0
     - Flip-flops, ``e6096e0``
   * - ``u_trace``
     - 2,234
     - 2,460
     - 1,627
     - 1,739
   * - ``u_trace_bridge``
     - 77
     - 115
     - 81
     - 92
   * - ``u_trace_sdram``
     - 299
     - 299
     - 189
     - 189

The third measurement synthesized each module alone with the top-level
parameters (``QUEUED`` 0000_0111, ``CROSSED`` 0000_1010 for the new
commit), and the bridge crossing inside a wrapper that ties ``src_lost`` to
0 as the top level does, and packed it with ``--out-of-context
--pack-only``.

.. list-table:: Each part synthesized alone
   :header-rows: 1

   * - Part
     - LUTs, 1.0
     - LUTs, ``e6096e0``
     - Flip-flops, 1.0
     - Flip-flops, ``e6096e0``
     - Block RAMs
   * - ``dfl_trace_unit``
     - 2,318
     - 2,445
     - 1,627
     - 1,739
     - 5 and 5
   * - bridge ``dfl_trace_cross``
     - 79
     - 121
     - 81
     - 89
     - 0
   * - ``dfl_trace_sdram``
     - 337
     - 337
     - 189
     - 189
     - 0
   * - Growth
     -
     - +169
     -
     - +120
     - none

The growth is +169 LUTs and +120 flip-flops on this measure, and +264 LUTs
and +123 flip-flops with the hierarchy kept (where the bridge keeps the
logic of its unused ``src_lost``). The allowance is 204 and 174, and it
also has to hold the writer's change, which is not in these figures.

The flip-flops are exact: 73 for the five sequence registers, 39 for the
stage, the count, the window end, the stamp of A and the compare counter,
and 8 for the bridge's loss count. The LUT figures of one RTL differ by up
to 84 between the two synthesis contexts, which is about the accuracy of
any of these LUT figures.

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
of the new registers and ``CONTROL`` fields took 46 of them.

Not checked
-----------

- No run of the routed whole design was made. The lead's release run
  measures the growth with ``flow/utilization.py`` on a routed design,
  which gave -400 and +454 LUTs for two versions of this RTL here.
- The writer's change and the ``BROKEN`` bit are not in these figures.
- Hold was not checked apart from the timing report, and the crossing
  paths between the two clocks are not bounded against a figure here.
