Trace Unit Across Laps, Out of Context
======================================

Release 1.2 adds the wrap flag, the sequence hold after back-pressure and
the new capture tag rule to the trace front end, takes out the clip of
``WRITTEN`` at ``ISSUED``, and drops a simulation check from the ring
writer. ``make trace-ooc-seeds`` placed and routed the unit of commit
``8bbcc9d`` (the same trace sources as ``1e6921d``) on seeds 1 to 4, two at
a time, each clock judged at its own target (``core_clk`` 67 MHz,
``mem_clk`` 167 MHz). Both clocks met on every seed:

.. list-table::
   :header-rows: 1

   * - Seed
     - release 1.1 ``core_clk`` / ``mem_clk`` (MHz)
     - ``8bbcc9d`` ``core_clk`` / ``mem_clk`` (MHz)
   * - 1
     - 74.22 / 190.88
     - 71.98 / 193.20
   * - 2
     - 75.44 / 195.69
     - 72.41 / 196.23
   * - 3
     - 73.49 / 189.90
     - 72.02 / 187.62
   * - 4
     - 73.41 / 191.20
     - 73.47 / 188.93

``core_clk`` lost 1.5 to 3.0 MHz on seeds 1 to 3 and held on seed 4. Its
worst paths were not compared with those of release 1.1. Seed 1 keeps
7.4 % over its target, the least of the four. ``mem_clk`` stays within the
spread of release 1.1, and its worst path on seed 1 is still the writer
buffer's block RAM output into its copy register (5.18 ns, of which 4.26 ns
is the RAM's clock to output). The unit took 3,187 logic cells and 2,079
flip-flops on seed 1.

``make utilization-growth`` on ``1e6921d`` gave the trace unit 2,803 LUTs
(+164, at most +204) and 2,035 flip-flops (+138, at most +174) against
release 1.0, with no new block RAM. The full device was not placed and
routed with these changes.
