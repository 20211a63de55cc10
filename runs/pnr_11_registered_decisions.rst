Place and Route 11: Registered Decisions in the Reader and the SDRAM Unit
========================================================================

After release 1.1 (``8d380b1``) and the reader change of run 10
(``f4f849a``), ``mem125`` still missed on the committed seed. On three of the
four seeds of those runs the worst path started at the held data of the
acknowledge crossing and ran through a six-LUT chain into the clock enable
of the reader's ``slot_original`` and state registers. That chain is the
32-bit compare of the skip acknowledge's block with the reader's send block,
which the slot-error fix had put into the reader's state decision. On the
other seed it ran through the SDRAM register block, from the request address
through the counter-read decode and the pick of the lowest pending counter
into the pending bits.

Two runs of ``make pnr-seeds`` followed, all four seeds at once, each on a
fresh ``make synth`` of its commit (``--placer static``, no floorplan).

Run 11a, commit ``f472695``
---------------------------

The reader judges the skip acknowledge one cycle after it arrives, into a
flag, and registers the restart's framer and tag conditions. A simulation
check stops the run if the registered restart condition no longer holds when
it is used. The SDRAM register block decodes a counter read as the request
is taken, registers its event inputs, and clears the lowest pending bit with
a two's-complement mask instead of decoding the picked index.

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
       1      182.85       66.90      119.55      131.82      118.06     0  MISSED
       2      205.42       65.32      107.57      137.76      107.11     0  MISSED
       3      167.79       69.10      139.66      129.28      121.04     0  met
       4      195.01       69.50      137.67      133.35      114.86     0  met
   seeds: committed seed 1 MISSED, 2 of 3 other seeds met

The reader and the register block left the worst paths. On seeds 1 and 2
the worst path is now the SDRAM controller's command decision, from the head
bank register through the multiplexer of that bank's column flag into the
write decision and the enables behind it. It has four to six LUTs but 7.2 ns
and 8.4 ns of routing, because the placer spreads the controller between the
pins and the port crossings:

.. code-block:: text

   path: posedge $glbnet$clk_mem125      (seed 1)
   clk-to-q 0.40 0.40 u_sdram.u_spool.u_ctrl.addr_bank_TRELLIS_FF_DI.Q
   routing  2.87 3.26 u_sdram.u_spool.u_arbiter.req_write_..._D[1]
   logic    0.18 5.29 u_sdram.u_spool.u_ctrl.issue_write_LUT4_Z.F
   routing  2.36 7.65 u_sdram.u_spool.u_ctrl.ack_delay_TRELLIS_FF_Q_DI[1]
   setup    0.00 8.36 u_sdram.u_spool.u_ctrl.write_busy_..._TRELLIS_FF_Q.CE

Run 11b, commit ``d10ec65``
---------------------------

The controller now keeps the column, precharge and activate flags of the
head's own bank in flip-flops of their own, loaded a cycle ahead from the
next values of the bank flags and of the head. The bank flags themselves are
loaded from the same next values, and a simulation check stops the run if a
head flag ever differs from the bank flag that it stands for. The commit
also holds the trace writer's registered room and record flags (run record
"Trace Unit, Writer Flags from Registers").

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
          25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
     1      158.40       72.88      143.14      129.00      123.61     0  met
     2      187.97       68.47      135.65      127.02      127.75     0  met
     3      180.70       68.42      139.90      130.55      131.18     0  met
     4      204.58       68.17      123.55      122.62      131.89     0  MISSED
   seeds: committed seed 1 met, 2 of 3 other seeds met

The committed seed and two of the three others meet every clock, hold too,
with no allow option. Seed 4 misses ``mem125`` at 123.55 MHz in the read multiplexer
of the MAC's transmit register block (eight LUTs into ``rb_rsp_rdata``), and
``rgmii_rxc`` at 122.62 MHz in the MAC's receive header decision. Both are
MAC paths, and the MAC also misses its out-of-context target, as the known
issues list. On seeds 1 and 3 the worst ``mem125`` path now starts in the
SDRAM unit's power-up and contents flags.

.. list-table:: ``clk_mem125`` by run
   :header-rows: 1

   * - Run
     - Commit
     - Seeds 1, 2, 3, 4 (MHz)
   * - Release 1.1, first run
     - ``8d380b1``
     - 123.53, 123.38, 120.70, 127.55
   * - 10
     - ``f4f849a``
     - 124.33, 103.00, 129.97, 106.77
   * - 11a
     - ``f472695``
     - 119.55, 107.57, 139.66, 137.67
   * - 11b
     - ``d10ec65``
     - 143.14, 135.65, 139.90, 123.55

The placement of seed 1 of run 11b:

.. image:: pnr_11_registered_decisions.png

``make sdram-test`` passed on ``d10ec65`` with the new check in place, and
``make mac-test`` (22 cases) and 40 of the 62 top-level tests passed on
``f472695`` before that run was stopped to free the machine for the release
run, which runs the whole set.
