Place and Route 10, After Release 1.1
=====================================

The first release 1.1 run (``8d380b1``) missed ``mem125`` on seeds 1, 2 and 3 (run record
"Release 1.1, First Run"). On seeds 1 and 3 the worst path ran in the output ring
reader, from its registered space check through the push decision into the
state and pointer enables, and the push also enabled the 114-bit queue
entry. Commit ``f4f849a`` writes that entry in every cycle of
``FRAME_WAIT`` instead, so the space check drives only the pointers and the
state, and takes the reader's port flag from the MAC's own register, which
``make sides`` had flagged. ``make pnr-seeds`` then ran on that RTL, all
four seeds at once, on a machine shared with other runs:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      202.96       70.17      124.33      140.43      117.55     0  MISSED
       2      191.35       69.22      103.00      135.26      124.13     0  MISSED
       3      191.94       70.17      129.97      143.74      131.70     0  met
       4      168.78       70.21      106.77      134.97      134.95     0  MISSED
   seeds: committed seed 1 MISSED, 1 of 3 other seeds met

The change did not close ``mem125``. On seeds 1 and 4 the worst path still
ends in the reader's state register, now from the acknowledge through the
bad-descriptor decision, which the slot-error fix added to the state's
enable together with the 32-bit compare of the skip acknowledge. On seed 2
it runs from the SDRAM arbiter's grant into the controller's read decision,
with 3.6 ns and 1.9 ns of routing, which points to placement rather than
depth. Before the MAC fixes were merged the same flow met every clock on
all four seeds (``mem125`` 130.4 to 136.9 MHz), so the reader's new state
decisions are the cause on two seeds.

.. code-block:: text

   path: posedge $glbnet$clk_mem125      (seed 1)
   routing 0.453 u_mac.u_core.u_reader.descriptor_bad_LUT4_Z_D_...
   routing 1.380 u_mac.u_core.u_reader.descriptor_bad_LUT4_Z_D_..._LUT4_Z
   routing 0.484 u_mac.u_core.u_reader.last_frame_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1

.. image:: pnr_10_after_release.png

The next step is to register the reader's state decisions that the slot
error added (the skip acknowledge's compare and the bad-descriptor check),
as was done for the other edges of the MAC, and to time the MAC out of
context again. It was not made, because it could not be run through the
release flow in the time left.
