Trace Unit Across Laps, Out of Context
======================================

Release 1.2 adds the wrap flag, the sequence hold after back-pressure and
the new capture tag rule to the trace front end, takes out the clip of
``WRITTEN`` at ``ISSUED``, and drops a simulation check from the ring
writer. ``make trace-ooc-seeds`` placed and routed the unit on seeds 1 to
4, two at a time, each clock judged at its own target (``core_clk`` 67 MHz,
``mem_clk`` 167 MHz), first on commit ``8bbcc9d`` and then on ``ff7523e``,
whose tag also steps for a record issued in the cycle of the arm. Both
clocks met on every seed of both runs:

.. list-table::
   :header-rows: 1

   * - Seed
     - release 1.1 ``core_clk`` / ``mem_clk`` (MHz)
     - ``8bbcc9d`` (MHz)
     - ``ff7523e`` (MHz)
   * - 1
     - 74.22 / 190.88
     - 71.98 / 193.20
     - 72.68 / 193.84
   * - 2
     - 75.44 / 195.69
     - 72.41 / 196.23
     - 70.71 / 189.68
   * - 3
     - 73.49 / 189.90
     - 72.02 / 187.62
     - 71.48 / 191.94
   * - 4
     - 73.41 / 191.20
     - 73.47 / 188.93
     - 71.04 / 192.01

``core_clk`` lost up to 4.7 MHz against release 1.1, and seed 2 of
``ff7523e`` keeps 5.5 % over its target, the least of all. The worst
``core_clk`` paths were not compared with those of release 1.1.
``mem_clk`` stays within the spread of release 1.1, and its worst path on
seed 1 of ``8bbcc9d`` is still the writer buffer's block RAM output into
its copy register (5.18 ns, of which 4.26 ns is the RAM's clock to output).
On ``ff7523e`` the unit took 3,184 logic cells and 2,079 flip-flops on
every seed.

``make utilization-growth`` gave the trace unit 2,803 LUTs (+164) on
``1e6921d``, the merge of ``8bbcc9d``, and 2,818 LUTs (+179, at most +204)
on ``ff7523e``, with 2,035 flip-flops (+138, at most +174) and no new block
RAM on both. The merge ``b0dbb20``, with the event crossing's
``COUNT_AHEAD`` parameter at its default, gave 2,814 LUTs (+175). The full device was not placed and routed with these changes.
