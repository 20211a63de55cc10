Place and Route 12: MAC Timing Pass Back
========================================

The fitted MAC timing pass of ``8e7aef7`` met every clock on seeds 2 to 4 of
its release run but missed ``rgmii_rxc`` on the committed seed at 123.26 MHz
(run record "Release 1.1, MAC Timing Pass Fitted"). The path ran from the
receive register block's device address into the request data of the
receive report crossing, 8.11 ns with 5.92 ns of routing. The load enable of
that crossing fans out to every report bit, and the report's fields come
from the register block and the receive side, which the placer spreads
apart.

Commit ``d117843`` brings the pass back with three changes. The receive
report is copied into flops beside its crossing in every ``rx`` cycle, so
the long routes end at plain flops and the crossing loads from flops that
sit next to it. The slot-error and contents-loss recovery of the MAC
specification is added. A bad slot descriptor reaches the reader's kept
error registers a cycle later. ``dfl_trace_cross`` keeps ``COUNT_AHEAD``
at 0 for the bridge's trace crossing. This run took ``make synth`` and
``make pnr-seeds`` on that commit, all four seeds at once, ``--placer
static``, no floorplan, no allow option.

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      155.62       68.29      134.86      148.79      133.62     0  met
       2      194.59       68.82      128.25      133.46      125.47     0  met
       3      171.20       73.72      133.28      139.82      130.09     0  met
       4      140.15       66.18      132.35      126.34      116.23     0  met
   seeds: committed seed 1 met, 3 of 3 other seeds met

.. list-table:: rgmii_rxc, MHz
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - release 1.1 (``4ad067e``)
     - met
     - met
     - met
     - 114.25
   * - fitted pass (``8e7aef7``)
     - 123.26
     - 142.80
     - 137.84
     - 130.23
   * - this run (``d117843``)
     - 148.79
     - 133.46
     - 139.82
     - 126.34

The device holds 52,891 LUT4 and 27,642 flip-flops. The report crossing no
longer appears among the worst paths. The worst ``rgmii_rxc`` path of seed
4, the slowest, runs from the input ring writer's frame buffer (a DP16KD)
straight into the write data of the spool's input port FIFO, 7.91 ns with
4.57 ns of logic, most of it the block RAM's read. On seeds 1 and 2 it ends
at a cell that nextpnr names after ``u_rgmii_rx.frame_error``, and on seed 3
in the receive register block's read answer, with 4.4 to 5.3 ns of routing. The worst ``mem125`` paths lie
in the SDRAM controller (``initialized`` into the DQM pin registers, 6.4 to
6.7 ns of routing), outside the MAC.

The crossing check (``flow/cdc_report.py`` on the routed design of seed 1)
listed 71,719 crossing bits with 0 errors, the new synchronizer of the
contents-loss flag into ``core`` among them.

The placement of seed 1:

.. image:: pnr_12_mac_timing_pass.png

The run was made before ``main`` was merged into the branch, so it does not
contain the knob controllers and the trace changes of release 1.2.
``make pnr`` (the committed seed with its crossing table), ``io-timing`` and
``bitstream`` were not run.
