Place and Route 09: Latest Main with the Read-Address Fix
=========================================================

This run took commit ``a9140b1``: the read-address fix ``96f1261`` that
followed run 08, merged with main at ``aa03c55``. Main had gained the MAC and
spool case tests, abort code 12 for a bad input record, the second PHY
status read, the register-map test and two trace queue entries per source.
A run of ``96f1261`` alone was started and stopped during placement when
main moved, so that this run places what will be released. The design was
synthesized once from a clean copy of the commit with ``make synth`` (295 s)
and placed and routed with ``make pnr-seeds``, all four seeds at once
(``--placer static``, nextpnr-ecp5 0.11.1, no floorplan, 1,448 s in all).

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      189.07       69.30      137.08      133.30      131.32     0  met
       2      138.68       69.70      136.20      140.41      133.80     0  met
       3      183.22       71.06      142.11      141.40      119.65     0  met
       4      153.75       73.64      120.86      135.50      125.80     0  MISSED
   seeds: committed seed 1 met, 2 of 3 other seeds met

The committed seed and two of the three others meet every clock, hold too,
with no allow-fail or allow-unconstrained option, so the release target is
met on this commit.

.. list-table:: Against runs 07 and 08
   :header-rows: 1

   * - Clock
     - Run 07, ``1259be1`` (MHz)
     - Run 08, ``b22fd29`` (MHz)
     - Run 09, ``a9140b1`` (MHz)
   * - ``clk_mem125``
     - 126.9 to 137.1
     - 115.5 to 126.9 (three seeds)
     - 120.9 to 142.1
   * - ``rgmii_rxc``
     - 132.2 to 153.3
     - 136.2 to 154.5 (three seeds)
     - 133.3 to 141.4
   * - ``clk_core``
     - 73.2 to 77.9
     - 61.9 to 70.4 (three seeds)
     - 69.3 to 73.6

Worst paths
-----------

The read-address ripple of run 08 is gone. The worst ``clk_mem125`` path of
every seed now lies in the SDRAM unit or the trace writer:

.. code-block:: text

   seed clock   delay  path
   1    mem125  7.30   SDRAM spool -> arbiter request (u_arbiter.req_write)
   2    mem125  7.34   trace writer tail
   3    mem125  7.04   SDRAM spool -> arbiter request
   4    mem125  8.27   spool running -> refresh strobe -> arbiter request, eight LUTs
   1-4  rx      7.07 to 7.50   MAC header class (device address compare -> frame class)

Seed 4 misses on the SDRAM arbiter's request decision, which takes the
controller's ``running`` flag and the refresh strobe through eight LUTs. It
lies inside the SDRAM unit, not on a signal between the edges, and it was
left to the owner of the controller. The ``rx`` paths end in the MAC's frame
class with at least 0.5 ns of margin. The placed MAC takes 6,715 LUTs and
5,101 flip-flops (seed 1), and the design 50,728 LUTs and 25,655 flip-flops
against the plan's 48,000 LUTs.

The other checks of this commit: ``make sides`` found 43 same-clock signals
between the edges and none failing, ``make mac-test`` passed (19 MAC tests),
``make lint`` was clean and ``make top-tb-short`` passed 4 of 4.

Crossings and bitstream
-----------------------

``make bitstream`` in the same clean copy ran ``make pnr`` on the committed
seed again, with the same figures as seed 1 above, and packed the bitstream
with ``ecppack`` (1,356,705 bytes, not committed). Its crossing report found
no error:

.. code-block:: text

   cdc: nextpnr worst posedge clk_ref -> posedge rgmii_rxc: 5.28 ns
   cdc: 2124 crossing bits, 0 error(s)

What was not run
----------------

The picture was drawn from seed 1 with ``flow/placement_plot.py``. No
bitstream was loaded on a board.

.. image:: pnr_09_release.png
