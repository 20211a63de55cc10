Lane Events Unchecked in CI
===========================

With the condition of the lane's event gap count-down inverted
(``dfl_trace_lane.v`` line 94, ``if (!(gap != 8'd0))``), the gap leaves 0 in
the first cycle out of reset and never counts down again, so no lane sends
an event. Every CI step passed on ``d9aafed`` with that fault. The engine
smoke testbench left the lane event ports unconnected, and it was not a CI
step. The top-level trace tests that match lane records (``trace_event_codes``
and the other tests of ``test_trace.py`` and ``test_trace_events.py``) run
only in the full set. The fault was not run against them here.

The engine smoke test now checks the lane events at the ports of
``dfl_engine`` and gains a lanes run whose blocks replace no lane event
(Engine, "Verification"). ``make engine-smoke`` and ``make engine-lane-plant``
joined CI, and the fault is row M011 of the CI fault table. No RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Fault planted
     - Unchanged RTL (``b636055``)
   * - plain
     - FAIL: 0 lane events, 29 dispatch and 20 release events for 32
       blocks, ``EVENTS_LOST`` 155, "20 events neither seen nor counted in
       EVENTS_LOST"
     - pass: 123 lane events, ``EVENTS_LOST`` 52, exactly the events not
       seen
   * - stalls, tight
     - FAIL, as plain (``EVENTS_LOST`` 146 and 150)
     - pass
   * - lanes
     - FAIL: "0 lane events, expected 90 with every block long", and the
       block starts of each lane add up to 0 bytes
     - pass: 90 lane events, ``EVENTS_LOST`` 2 (engine events only)
   * - reset, ports, badrecord
     - pass (no lane check in these runs)
     - pass

The six planted faults of ``make engine-lane-plant`` were each caught with
their expected message::

   lane-plant: gap_never_counts caught: tb_engine: 20 events neither seen nor counted in EVENTS_LOST
   lane-plant: gap_short caught: tb_engine: lane 2 event 39 cycles after the one before it at cycle 611
   lane-plant: highest_first caught: tb_engine: lane 2 code 4 of block 0 before its code 3 at cycle 2181
   lane-plant: counts_kept caught: tb_engine: lane 2 code 3 of block 2 counts 1422 cycles in a block of at most 1140
   lane-plant: packed_shifted caught: 18 lane blocks of (length, packed length), 18 expected, ...
   lane-plant: loss_uncounted caught: tb_engine: 37 events neither seen nor counted in EVENTS_LOST

A first form of ``loss_uncounted`` (``1'b0 &&`` ahead of the loss term)
passed both runs, because Icarus never evaluated the changed block and
``EVENTS_LOST`` read as all unknown, which the loss comparison took as no
shortfall. A register read with unknown bits now fails the testbench, and
that form now fails with "register 1020 answered with unknown bits". The
plant uses a loss term that counts only sent kinds instead.

All seven runs passed in the FPGA view too (``make engine-smoke-fpga``).
``make engine-rewind``, which builds the same testbench in Verilator,
passed 630 rewind and 540 ring-loss trials. ``.ci/run`` from a clean
checkout of ``71d431c`` with an empty ``HOME`` passed in 386 s (``make ci``
380 s). In it ``engine-smoke`` took 27 s, ``engine-lane-plant`` 50 s, and
``mutants`` caught M011 with ``make engine-smoke`` in 29 s.

Not checked: the exact counts of codes 2 to 4, which are only bounded by
the block's span, and lane events in the runs with a restart. The loss check
is a lower bound. These are listed in the README's known issues.
