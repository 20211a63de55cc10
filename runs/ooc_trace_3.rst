Trace Unit, Writer Flags from Registers
=======================================

Release 1.1 timed the trace unit out of context on four seeds, and
``mem_clk`` missed 167 MHz on all four (152.0 to 160.8 MHz) while
``core_clk`` met 67 MHz. On seeds 1 and 3 the worst path ran from the ring
writer's buffer pointers through the full compare, which was the record
crossing's ready, into the crossing's pop and back into the clock enable of
the writer's head pointer:

.. code-block:: text

   clk-to-q 0.40 0.40 u_writer.head_TRELLIS_FF_Q_8.Q
   logic    0.35 1.90 u_records.rd_up_..._CCU2C_S1$CCU2_COMB1.FCO
   logic    0.18 5.25 u_records.rd_pop_LUT4_Z.F
   logic    0.18 5.98 u_writer.head_TRELLIS_FF_Q_CE_LUT4_Z.F
   setup    0.00 6.51 u_writer.head_TRELLIS_FF_Q_7.CE

The writer now offers room from a register that is set while two or more of
its 1,024 entries are free, since at most one record enters per cycle. With
that change alone, seed 3 still missed at 154.0 MHz, now on the read side:
the empty compare of the same pointers decided the pop, which enables the
89-bit read register of the buffer. The writer therefore also shows a record
to its read side from a register, which counts the records of the cycle
before less that cycle's pop and shows a record that has just come in one
cycle later. Both flags have a simulation check that stops the run if a
record is taken into a full buffer or read from an empty one.

``make trace-ooc-seeds`` ran both steps on seeds 1 to 4 side by side, each
clock judged at its own target (``core_clk`` 67 MHz, ``mem_clk`` 167 MHz):

.. list-table::
   :header-rows: 1

   * - Seed
     - release 1.1 ``core_clk`` / ``mem_clk`` (MHz)
     - room flag only (MHz)
     - room and record flags (MHz)
   * - 1
     - 73.87 / 153.66
     - 76.08 / 173.52
     - 76.31 / 180.12
   * - 2
     - 71.15 / 160.77
     - 73.44 / 181.55
     - 71.19 / 183.05
   * - 3
     - 73.14 / 151.98
     - 72.75 / 154.01
     - 69.41 / 180.12
   * - 4
     - 73.16 / 155.13
     - 72.42 / 175.04
     - 71.78 / 179.95

The middle column is the room flag alone, a state that was amended before
it was committed. The last column is commit ``b0afc0b``, which meets both clocks on every
seed, with 3,286 logic cells. ``make trace-tb`` passed on the same commit
(149 passed, 0 failed). ``core_clk`` on seed 3 is within 2.4 MHz of its
target, and its worst path is the one that runs record "Trace Unit with the
Sequenced Trigger, Timing and Size" describes, through the round-robin pick
into the trigger compares, which these changes do not touch.
