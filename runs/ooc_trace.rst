Trace Out-of-Context Timing
===========================

The trace unit (``dfl_trace_unit``: the core front end, the record crossing,
the ``mem125`` ring writer and the Gray crossing of the written count) was
placed and routed alone with ``flow/ooc.sh`` on the LFE5U-85F, grade 8,
CABGA756. The script constrains both clocks at 167 MHz, a third above
``mem125``. Each clock is then judged against its own target: 67 MHz for
``core_clk`` and 167 MHz for ``mem_clk``. ``make trace-ooc`` repeats the
seed 1 run and prints both verdicts.

The runs used the trace RTL as last changed in commit 158867e and the
crossing library as of commit 050f34e.

Runs
----

.. list-table::
   :header-rows: 1

   * - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - core_clk (MHz)
     - mem_clk (MHz)
   * - 1
     - 1,945
     - 1,579
     - 8
     - 79.15
     - 134.37
   * - 2
     - 1,945
     - 1,579
     - 8
     - 74.91
     - 145.50
   * - 3
     - 1,945
     - 1,579
     - 8
     - 83.49
     - 136.56

``core_clk`` meets 67 MHz on all three seeds. ``mem_clk`` misses 167 MHz on
all three, by 13 % in the best run. No multiplier is used. The unit takes
1,945 LUTs and 8 block RAMs against the 4,500 LUTs and 12 block RAMs of the
plan.

.. code-block:: text

   clocks: core_clk      79.15 MHz against 67.00 MHz met
   clocks: mem_clk      134.37 MHz against 167.00 MHz MISSED
   path: posedge mem_clk -> posedge mem_clk 7.44 ns
         clk-to-q  4.263 u_writer.buffer.0.7
         routing   1.089 req_ready_LUT4_C_1_D_LUT4_C_D_LUT4_Z
         logic     0.180 req_ready_LUT4_C_1_D_LUT4_C_D_LUT4_Z
         routing   0.820 req_ready_LUT4_C_1_D_LUT4_C_D_LUT4_D
         logic     0.180 req_ready_LUT4_C_1_D_LUT4_C_D_LUT4_D
         routing   0.910 u_writer.beats[0]_TRELLIS_FF_Q_5
         setup     0.000 u_writer.beats[0]_TRELLIS_FF_Q_5

Cause
-----

On every seed the worst ``mem_clk`` path starts at the record buffer, a
DP16KD read without its output register. Its 4.26 ns clock to output leaves
about 1.7 ns for the two LUTs and the routing into the burst beat registers.
The spool had the same limit (139 MHz) and passed 167 MHz once the output
register was on and each beat was taken one cycle after its pop. That change
is not made here, since this record only measures the RTL as it stands.

The worst ``core_clk`` path (12.64 ns on seed 1) runs from the core reset
through the round-robin pick and the event word into the written-count
synchronizer, with 14 LUT levels. It meets 67 MHz with 2.3 ns to spare.

Open points
-----------

- ``mem_clk`` misses its target on seeds 1 to 3. The unit has no routed
  figure that meets 167 MHz yet.
- The per-clock option of the common timing report
  (``--target CLOCK=MHZ``) stops with an argument error, so ``make
  trace-ooc`` judges the clocks with ``tb/trace/clock_targets.py``. It fails
  on a missed clock, on a clock without a target and on a report without
  an ``fmax`` section.
- Hold was not checked separately. The crossing paths between the two
  clocks are in the report but are not bounded against a figure here.
