Out-of-Context Timing of the MAC, Timing Pass Back
==================================================

The MAC timing pass of ``8e7aef7`` (run record "Out-of-Context Timing of the
MAC, Release RTL") came back in three steps, each timed with ``dfl_mac_core``
out of context on seeds 1 to 4 (``flow/ooc_seeds.sh``, LFE5U-85F, speed grade
8, CABGA756, ``--placer static``), with ``rx``, ``mem125`` and ``txc`` judged
against 167 MHz and ``core`` against 67 MHz, the same judgement as ``make
mac-ooc-seeds``. Each run took a copy of the sources into its own build
folder, and the seeds ran at most three at a time, so seed 4 of the first
run and seeds 3 and 4 of the second ran after the others on the same
sources.

#. ``88209bb`` is ``8e7aef7`` with ``COUNT_AHEAD`` added to
   ``dfl_trace_cross`` in a commit of its own (default 0, so the bridge's
   trace crossing and the trace unit keep the logic of release 1.1), and
   with the receive report copied into 197 flops beside its crossing in every
   ``rx`` cycle. The release run of ``8e7aef7`` had missed ``rgmii_rxc`` on
   seed 1 at 123.26 MHz from the receive register block's device address
   straight into the report crossing's request data, whose load enable fans
   out to every bit, with 5.92 ns of 8.11 ns in routing.
#. ``3f9ae86`` adds the slot-error and contents-loss recovery of the MAC
   specification (sections "Slot errors" and "SDRAM contents loss"): the
   reader's open error and held skip, two acknowledge holders, the contents
   loss count on ``tx`` and in the transmit report, the merge into any
   drain, and the hold of ``in_commit_core``.
#. ``d117843`` takes a bad slot descriptor into the reader's kept error
   registers a cycle later. On seed 3 of ``3f9ae86`` the descriptor verdict
   drove the enables of the slot error count and the error block through
   five LUTs and 5.9 ns of routing (144.89 MHz).

.. list-table:: Achieved frequency, MHz, rx and mem125 against 167 MHz
   :header-rows: 1

   * - Commit
     - Clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``8e7aef7`` (before)
     - rx
     - 157.38
     - 163.45
     - 158.35
     - 158.20
   * -
     - mem125
     - 168.98
     - 176.09
     - 169.84
     - 176.62
   * - ``88209bb``
     - rx
     - 159.95
     - 157.58
     - 163.24
     - 157.41
   * -
     - mem125
     - 168.72
     - 158.65
     - 149.52
     - 159.62
   * - ``3f9ae86``
     - rx
     - 163.08
     - 156.99
     - 162.76
     - 150.85
   * -
     - mem125
     - 154.15
     - 159.69
     - 144.89
     - 156.64
   * - ``d117843`` (after)
     - rx
     - 164.53
     - 167.36
     - 164.31
     - 161.63
   * -
     - mem125
     - 170.97
     - 153.73
     - 167.11
     - 174.58

``txc`` (230.89 to 269.11 MHz) and ``core`` (196.04 to 218.58 MHz) meet
their targets on every seed of every run. The unit takes 7,069 LUT4 and
5,841 flip-flops on ``88209bb`` and 7,195 and 5,974 on ``d117843``, so the
recovery logic costs about 126 LUT4 and 133 flip-flops, and the report copy
197 flip-flops.

On ``d117843`` ``rx`` meets 167 MHz on seed 2 only and ``mem125`` on seeds
1, 3 and 4, so neither target is met on every seed. Every worst path has
five to seven LUTs and 4.2 to 5.0 ns of routing. The end cells, as
nextpnr names them after the nets that synthesis merged:

.. code-block:: text

   seed 1 mem125  5.85 ns  7 LUTs  into u_tx.payload_bytes_..._TRELLIS_FF_DI
   seed 2 mem125  6.51 ns  6 LUTs  into u_tx_events.src_data_...
   seed 3 mem125  5.98 ns  6 LUTs  u_reader.idle_count into u_reader.tag_room_...
   seed 2 rx      5.98 ns  5 LUTs  u_rx.first_of_block into u_rx.buf_data
   seed 4 rx      6.19 ns  7 LUTs  u_rx_mdio.sync_cdc_meta into u_rx.is_input_...

The spread of one netlist over four seeds (mem125 153.7 to 174.6 MHz) is
wider than the change between the runs, so the drop of ``mem125`` on
``88209bb``, whose change lies wholly in ``rx``, comes from placement, as
the spread of the earlier passes did. The paths left were not worked on.
The full device met every clock on all four seeds with ``d117843`` (run
record "Place and Route 12: MAC Timing Pass Back").

``d7fc028`` later arms the transmit side's contents-loss detection from a
kept flag that clears to 0, because every top-level test of the merge of
``main`` opened with a code-14 abort (``mem125`` does not run while
``ring_rst_n`` is low at power-up in the top-level testbench, so the old
flag started at 0 instead of its reset value of 1). It changes one flag and
was not timed out of context.
