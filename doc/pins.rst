Pin and Bank Plan
=================

The prototype uses 164 of the 365 user I/O of the LFE5U-85F in the CABGA756
package. The board fixes the side of each interface: the Ethernet PHY sits on
the right at 2.5 V, the SDRAM along the left and bottom at 3.3 V, and the USB
FIFO bridge along the top at 3.3 V. Each bank has one VCCIO, so every port of a
bank uses the I/O standard of that supply.

Banks
-----

====  ======  =====  =====  ====  ==========================================
Bank  Side    VCCIO  Pins   Used  Contents
====  ======  =====  =====  ====  ==========================================
0     top     3.3 V  56     30    USB bridge (low half, strobes), LEDs
1     top     3.3 V  48     22    USB bridge (high half, chip control)
2     right   none   48     0     unused
3     right   2.5 V  64     16    RGMII, MDIO, PHY reset and interrupt
4     bottom  3.3 V  24     22    SDRAM clocks, address and command
6     left    3.3 V  64     38    SDRAM byte lanes 4 to 7, oscillator, reset
7     left    3.3 V  48     36    SDRAM byte lanes 0 to 3
8     bottom  none   13     0     configuration, not used by the design
====  ======  =====  =====  ====  ==========================================

Banks 2 and 8 carry no port, and the pin check rejects any ``LOCATE`` in
them.

Clock inputs
------------

Each clock that enters the device sits on a dedicated clock site, so that it
reaches its PLL or the primary clock network without fabric routing.

==========  ====  ====  =============  ===================================
Port        Ball  Bank  Site           Use
==========  ====  ====  =============  ===================================
clk_ref     AD1   6     LLC_GPLL0T_IN  25 MHz oscillator into the PLL
rgmii_rxc   R26   3     PCLKT3_0       PHY receive clock, 125 MHz at 1 Gb/s
usb_clk     C17   0     PCLKT0_0       FIFO bridge clock, 100 MHz
==========  ====  ====  =============  ===================================

The SDRAM clock and the RGMII transmit clock leave through ODDRX1F cells
clocked by their own PLL outputs, so they need no clock site. The SDRAM has
two clock pins (``sdram_clk[1:0]``) and each drives two of the four
memories, which keeps the load on each clock trace at two inputs.

Pins
----

The tables below are the board plan. ``flow/check_pins.py`` compares every
``LOCATE`` and ``IO_TYPE`` of the LPF with them and with the Trellis package
database, so a pin that moves in the LPF must move here too. The Function
column gives the special role of the ball where it has one.

Reference clock, reset and LEDs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ====  ====  ========  =============
Port     Ball  Bank  Standard  Function
=======  ====  ====  ========  =============
clk_ref  AD1   6     LVCMOS33  LLC_GPLL0T_IN
reset_n  AC1   6     LVCMOS33
led[0]   D7    0     LVCMOS33
led[1]   C7    0     LVCMOS33
led[2]   A4    0     LVCMOS33
led[3]   A5    0     LVCMOS33
led[4]   A2    0     LVCMOS33
led[5]   A3    0     LVCMOS33
=======  ====  ====  ========  =============

RGMII and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~

============  ====  ====  ========  ========
Port          Ball  Bank  Standard  Function
============  ====  ====  ========  ========
rgmii_rxc     R26   3     LVCMOS25  PCLKT3_0
rgmii_rx_ctl  T27   3     LVCMOS25
rgmii_rxd[0]  U26   3     LVCMOS25
rgmii_rxd[1]  R29   3     LVCMOS25
rgmii_rxd[2]  T28   3     LVCMOS25
rgmii_rxd[3]  T29   3     LVCMOS25
rgmii_txc     U28   3     LVCMOS25
rgmii_tx_ctl  U29   3     LVCMOS25
rgmii_txd[0]  V27   3     LVCMOS25
rgmii_txd[1]  V26   3     LVCMOS25
rgmii_txd[2]  P31   3     LVCMOS25
rgmii_txd[3]  P30   3     LVCMOS25
phy_mdc       R30   3     LVCMOS25
phy_mdio      T30   3     LVCMOS25
phy_reset_n   N32   3     LVCMOS25
phy_int_n     P32   3     LVCMOS25
============  ====  ====  ========  ========

SDRAM clock, address and command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ====  ====  ========  ========
Port          Ball  Bank  Standard  Function
============  ====  ====  ========  ========
sdram_clk[0]  AM28  4     LVCMOS33
sdram_clk[1]  AM29  4     LVCMOS33
sdram_cke     AL28  4     LVCMOS33
sdram_cs_n    AK28  4     LVCMOS33
sdram_ras_n   AK32  4     LVCMOS33
sdram_cas_n   AJ32  4     LVCMOS33
sdram_we_n    AM30  4     LVCMOS33
sdram_ba[0]   AL30  4     LVCMOS33
sdram_ba[1]   AK31  4     LVCMOS33
sdram_a[0]    AJ31  4     LVCMOS33
sdram_a[1]    AM31  4     LVCMOS33
sdram_a[2]    AL32  4     LVCMOS33
sdram_a[3]    AG28  4     LVCMOS33
sdram_a[4]    AG29  4     LVCMOS33
sdram_a[5]    AJ28  4     LVCMOS33
sdram_a[6]    AH28  4     LVCMOS33
sdram_a[7]    AH30  4     LVCMOS33
sdram_a[8]    AG30  4     LVCMOS33
sdram_a[9]    AK29  4     LVCMOS33
sdram_a[10]   AK30  4     LVCMOS33
sdram_a[11]   AH32  4     LVCMOS33
sdram_a[12]   AG32  4     LVCMOS33
============  ====  ====  ========  ========

SDRAM data and masks
~~~~~~~~~~~~~~~~~~~~

============  ====  ====  ========  ========
Port          Ball  Bank  Standard  Function
============  ====  ====  ========  ========
sdram_dq[0]   C4    7     LVCMOS33
sdram_dq[1]   C3    7     LVCMOS33
sdram_dq[2]   D4    7     LVCMOS33
sdram_dq[3]   E4    7     LVCMOS33
sdram_dq[4]   F4    7     LVCMOS33
sdram_dq[5]   F5    7     LVCMOS33
sdram_dq[6]   B1    7     LVCMOS33
sdram_dq[7]   C2    7     LVCMOS33
sdram_dqm[0]  D3    7     LVCMOS33
sdram_dq[8]   D2    7     LVCMOS33
sdram_dq[9]   F3    7     LVCMOS33
sdram_dq[10]  E3    7     LVCMOS33
sdram_dq[11]  C1    7     LVCMOS33
sdram_dq[12]  D1    7     LVCMOS33
sdram_dq[13]  F2    7     LVCMOS33
sdram_dq[14]  E1    7     LVCMOS33
sdram_dq[15]  F1    7     LVCMOS33
sdram_dqm[1]  H1    7     LVCMOS33
sdram_dq[16]  H2    7     LVCMOS33
sdram_dq[17]  H3    7     LVCMOS33
sdram_dq[18]  J3    7     LVCMOS33
sdram_dq[19]  K3    7     LVCMOS33
sdram_dq[20]  K2    7     LVCMOS33
sdram_dq[21]  J1    7     LVCMOS33
sdram_dq[22]  K1    7     LVCMOS33
sdram_dq[23]  L1    7     LVCMOS33
sdram_dqm[2]  L2    7     LVCMOS33
sdram_dq[24]  L3    7     LVCMOS33
sdram_dq[25]  J4    7     LVCMOS33
sdram_dq[26]  K4    7     LVCMOS33
sdram_dq[27]  H6    7     LVCMOS33
sdram_dq[28]  H5    7     LVCMOS33
sdram_dq[29]  J6    7     LVCMOS33
sdram_dq[30]  K6    7     LVCMOS33
sdram_dq[31]  K7    7     LVCMOS33
sdram_dqm[3]  K5    7     LVCMOS33
sdram_dq[32]  T6    6     LVCMOS33
sdram_dq[33]  U7    6     LVCMOS33
sdram_dq[34]  R4    6     LVCMOS33
sdram_dq[35]  T5    6     LVCMOS33
sdram_dq[36]  T4    6     LVCMOS33
sdram_dq[37]  U5    6     LVCMOS33
sdram_dq[38]  U4    6     LVCMOS33
sdram_dq[39]  V6    6     LVCMOS33
sdram_dqm[4]  V7    6     LVCMOS33
sdram_dq[40]  P2    6     LVCMOS33
sdram_dq[41]  P3    6     LVCMOS33
sdram_dq[42]  R3    6     LVCMOS33
sdram_dq[43]  T3    6     LVCMOS33
sdram_dq[44]  N1    6     LVCMOS33
sdram_dq[45]  P1    6     LVCMOS33
sdram_dq[46]  U2    6     LVCMOS33
sdram_dq[47]  U3    6     LVCMOS33
sdram_dqm[5]  R1    6     LVCMOS33
sdram_dq[48]  T2    6     LVCMOS33
sdram_dq[49]  W3    6     LVCMOS33
sdram_dq[50]  Y3    6     LVCMOS33
sdram_dq[51]  T1    6     LVCMOS33
sdram_dq[52]  U1    6     LVCMOS33
sdram_dq[53]  V1    6     LVCMOS33
sdram_dq[54]  W1    6     LVCMOS33
sdram_dq[55]  Y7    6     LVCMOS33
sdram_dqm[6]  Y6    6     LVCMOS33
sdram_dq[56]  Y5    6     LVCMOS33
sdram_dq[57]  W5    6     LVCMOS33
sdram_dq[58]  Y4    6     LVCMOS33
sdram_dq[59]  W4    6     LVCMOS33
sdram_dq[60]  AB7   6     LVCMOS33
sdram_dq[61]  AC6   6     LVCMOS33
sdram_dq[62]  AB5   6     LVCMOS33
sdram_dq[63]  AB6   6     LVCMOS33
sdram_dqm[7]  AC7   6     LVCMOS33
============  ====  ====  ========  ========

USB FIFO bridge
~~~~~~~~~~~~~~~

============  ====  ====  ========  ========
Port          Ball  Bank  Standard  Function
============  ====  ====  ========  ========
usb_clk       C17   0     LVCMOS33  PCLKT0_0
usb_data[0]   D16   0     LVCMOS33
usb_data[1]   C16   0     LVCMOS33
usb_data[2]   F16   0     LVCMOS33
usb_data[3]   E16   0     LVCMOS33
usb_data[4]   C15   0     LVCMOS33
usb_data[5]   A15   0     LVCMOS33
usb_data[6]   F15   0     LVCMOS33
usb_data[7]   D15   0     LVCMOS33
usb_data[8]   B14   0     LVCMOS33
usb_data[9]   A14   0     LVCMOS33
usb_data[10]  D14   0     LVCMOS33
usb_data[11]  C14   0     LVCMOS33
usb_data[12]  F14   0     LVCMOS33
usb_data[13]  E14   0     LVCMOS33
usb_data[14]  C13   0     LVCMOS33
usb_data[15]  A13   0     LVCMOS33
usb_data[16]  A19   1     LVCMOS33
usb_data[17]  B19   1     LVCMOS33
usb_data[18]  C19   1     LVCMOS33
usb_data[19]  D19   1     LVCMOS33
usb_data[20]  E19   1     LVCMOS33
usb_data[21]  F19   1     LVCMOS33
usb_data[22]  A20   1     LVCMOS33
usb_data[23]  C20   1     LVCMOS33
usb_data[24]  D20   1     LVCMOS33
usb_data[25]  F20   1     LVCMOS33
usb_data[26]  A22   1     LVCMOS33
usb_data[27]  B22   1     LVCMOS33
usb_data[28]  C22   1     LVCMOS33
usb_data[29]  D22   1     LVCMOS33
usb_data[30]  E22   1     LVCMOS33
usb_data[31]  F22   1     LVCMOS33
usb_be[0]     F13   0     LVCMOS33
usb_be[1]     D13   0     LVCMOS33
usb_be[2]     A23   1     LVCMOS33
usb_be[3]     B23   1     LVCMOS33
usb_txe_n     B11   0     LVCMOS33
usb_rxf_n     A11   0     LVCMOS33
usb_gpio[0]   E23   1     LVCMOS33
usb_gpio[1]   F23   1     LVCMOS33
usb_wr_n      D11   0     LVCMOS33
usb_rd_n      C11   0     LVCMOS33
usb_oe_n      F11   0     LVCMOS33
usb_reset_n   C23   1     LVCMOS33
usb_wakeup_n  D23   1     LVCMOS33
============  ====  ====  ========  ========

Checks
------

``make check-constraints`` runs the pin check on the LPF alone and then plants
twelve faults in copies of it (a ball outside the package, a port in the wrong
bank, a ball used twice, a wrong standard for the bank, a clock off its clock
site, a missing ``IO_TYPE``, a wrong or missing ``FREQUENCY``, a ball moved within its bank and an unparsed
line), each of which must be caught. ``make pins`` also compares the LPF with
the ports of the synthesized top level, so a port without a ``LOCATE`` or an
``IO_TYPE`` fails.

The release run of commit ``3c9eae8`` placed every one of the 164 ports on
the ball and with the standard of this plan, and nextpnr reported 164 of the
365 I/O used. ``make pins`` on the netlist of that commit found every port of
the top level in the LPF (CI run of commit ``bd4fa62``, which has the same
RTL and LPF).
