# Board pins and clocks of the LFE5U-85F-8BG756

# Reference clock and reset, bank 6
# The oscillator sits on the dedicated input of the lower-left PLL.
FREQUENCY PORT "clk_ref" 25 MHZ;
LOCATE COMP "clk_ref" SITE "AD1";
LOCATE COMP "reset_n" SITE "AC1";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# PLL outputs
FREQUENCY NET "clk_core" 50 MHZ;
FREQUENCY NET "clk_mem125" 125 MHZ;
FREQUENCY NET "clk_sdram" 125 MHZ;
FREQUENCY NET "clk_txc" 125 MHZ;

# RGMII receive, bank 3 at 2.5 V
# RXC enters on PCLKT3_0 so that it reaches the primary clock network without fabric routing.
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rxc" SITE "R26";
LOCATE COMP "rgmii_rx_ctl" SITE "T27";
LOCATE COMP "rgmii_rxd[0]" SITE "U26";
LOCATE COMP "rgmii_rxd[1]" SITE "R29";
LOCATE COMP "rgmii_rxd[2]" SITE "T28";
LOCATE COMP "rgmii_rxd[3]" SITE "T29";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;

# RGMII transmit, bank 3 at 2.5 V
LOCATE COMP "rgmii_txc" SITE "U28";
LOCATE COMP "rgmii_tx_ctl" SITE "U29";
LOCATE COMP "rgmii_txd[0]" SITE "V27";
LOCATE COMP "rgmii_txd[1]" SITE "V26";
LOCATE COMP "rgmii_txd[2]" SITE "P31";
LOCATE COMP "rgmii_txd[3]" SITE "P30";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management, bank 3 at 2.5 V
LOCATE COMP "phy_mdc" SITE "R30";
LOCATE COMP "phy_mdio" SITE "T30";
LOCATE COMP "phy_reset_n" SITE "N32";
LOCATE COMP "phy_int_n" SITE "P32";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# SDRAM clock, address and command, bank 4
# Each clock pin drives two of the four memories.
LOCATE COMP "sdram_clk[0]" SITE "AM28";
LOCATE COMP "sdram_clk[1]" SITE "AM29";
LOCATE COMP "sdram_cke" SITE "AL28";
LOCATE COMP "sdram_cs_n" SITE "AK28";
LOCATE COMP "sdram_ras_n" SITE "AK32";
LOCATE COMP "sdram_cas_n" SITE "AJ32";
LOCATE COMP "sdram_we_n" SITE "AM30";
LOCATE COMP "sdram_ba[0]" SITE "AL30";
LOCATE COMP "sdram_ba[1]" SITE "AK31";
LOCATE COMP "sdram_a[0]" SITE "AJ31";
LOCATE COMP "sdram_a[1]" SITE "AM31";
LOCATE COMP "sdram_a[2]" SITE "AL32";
LOCATE COMP "sdram_a[3]" SITE "AG28";
LOCATE COMP "sdram_a[4]" SITE "AG29";
LOCATE COMP "sdram_a[5]" SITE "AJ28";
LOCATE COMP "sdram_a[6]" SITE "AH28";
LOCATE COMP "sdram_a[7]" SITE "AH30";
LOCATE COMP "sdram_a[8]" SITE "AG30";
LOCATE COMP "sdram_a[9]" SITE "AK29";
LOCATE COMP "sdram_a[10]" SITE "AK30";
LOCATE COMP "sdram_a[11]" SITE "AH32";
LOCATE COMP "sdram_a[12]" SITE "AG32";
IOBUF PORT "sdram_clk[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_clk[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 0, bank 7
LOCATE COMP "sdram_dq[0]" SITE "C4";
LOCATE COMP "sdram_dq[1]" SITE "C3";
LOCATE COMP "sdram_dq[2]" SITE "D4";
LOCATE COMP "sdram_dq[3]" SITE "E4";
LOCATE COMP "sdram_dq[4]" SITE "F4";
LOCATE COMP "sdram_dq[5]" SITE "F5";
LOCATE COMP "sdram_dq[6]" SITE "B1";
LOCATE COMP "sdram_dq[7]" SITE "C2";
LOCATE COMP "sdram_dqm[0]" SITE "D3";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 1, bank 7
LOCATE COMP "sdram_dq[8]" SITE "D2";
LOCATE COMP "sdram_dq[9]" SITE "F3";
LOCATE COMP "sdram_dq[10]" SITE "E3";
LOCATE COMP "sdram_dq[11]" SITE "C1";
LOCATE COMP "sdram_dq[12]" SITE "D1";
LOCATE COMP "sdram_dq[13]" SITE "F2";
LOCATE COMP "sdram_dq[14]" SITE "E1";
LOCATE COMP "sdram_dq[15]" SITE "F1";
LOCATE COMP "sdram_dqm[1]" SITE "H1";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 2, bank 7
LOCATE COMP "sdram_dq[16]" SITE "H2";
LOCATE COMP "sdram_dq[17]" SITE "H3";
LOCATE COMP "sdram_dq[18]" SITE "J3";
LOCATE COMP "sdram_dq[19]" SITE "K3";
LOCATE COMP "sdram_dq[20]" SITE "K2";
LOCATE COMP "sdram_dq[21]" SITE "J1";
LOCATE COMP "sdram_dq[22]" SITE "K1";
LOCATE COMP "sdram_dq[23]" SITE "L1";
LOCATE COMP "sdram_dqm[2]" SITE "L2";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 3, bank 7
LOCATE COMP "sdram_dq[24]" SITE "L3";
LOCATE COMP "sdram_dq[25]" SITE "J4";
LOCATE COMP "sdram_dq[26]" SITE "K4";
LOCATE COMP "sdram_dq[27]" SITE "H6";
LOCATE COMP "sdram_dq[28]" SITE "H5";
LOCATE COMP "sdram_dq[29]" SITE "J6";
LOCATE COMP "sdram_dq[30]" SITE "K6";
LOCATE COMP "sdram_dq[31]" SITE "K7";
LOCATE COMP "sdram_dqm[3]" SITE "K5";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 4, bank 6
LOCATE COMP "sdram_dq[32]" SITE "T6";
LOCATE COMP "sdram_dq[33]" SITE "U7";
LOCATE COMP "sdram_dq[34]" SITE "R4";
LOCATE COMP "sdram_dq[35]" SITE "T5";
LOCATE COMP "sdram_dq[36]" SITE "T4";
LOCATE COMP "sdram_dq[37]" SITE "U5";
LOCATE COMP "sdram_dq[38]" SITE "U4";
LOCATE COMP "sdram_dq[39]" SITE "V6";
LOCATE COMP "sdram_dqm[4]" SITE "V7";
IOBUF PORT "sdram_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[36]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[37]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[38]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[39]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 5, bank 6
LOCATE COMP "sdram_dq[40]" SITE "P2";
LOCATE COMP "sdram_dq[41]" SITE "P3";
LOCATE COMP "sdram_dq[42]" SITE "R3";
LOCATE COMP "sdram_dq[43]" SITE "T3";
LOCATE COMP "sdram_dq[44]" SITE "N1";
LOCATE COMP "sdram_dq[45]" SITE "P1";
LOCATE COMP "sdram_dq[46]" SITE "U2";
LOCATE COMP "sdram_dq[47]" SITE "U3";
LOCATE COMP "sdram_dqm[5]" SITE "R1";
IOBUF PORT "sdram_dq[40]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[41]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[42]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[43]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[44]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[45]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[46]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[47]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 6, bank 6
LOCATE COMP "sdram_dq[48]" SITE "T2";
LOCATE COMP "sdram_dq[49]" SITE "W3";
LOCATE COMP "sdram_dq[50]" SITE "Y3";
LOCATE COMP "sdram_dq[51]" SITE "T1";
LOCATE COMP "sdram_dq[52]" SITE "U1";
LOCATE COMP "sdram_dq[53]" SITE "V1";
LOCATE COMP "sdram_dq[54]" SITE "W1";
LOCATE COMP "sdram_dq[55]" SITE "Y7";
LOCATE COMP "sdram_dqm[6]" SITE "Y6";
IOBUF PORT "sdram_dq[48]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[49]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[50]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[51]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[52]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[53]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[54]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[55]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM byte lane 7, bank 6
LOCATE COMP "sdram_dq[56]" SITE "Y5";
LOCATE COMP "sdram_dq[57]" SITE "W5";
LOCATE COMP "sdram_dq[58]" SITE "Y4";
LOCATE COMP "sdram_dq[59]" SITE "W4";
LOCATE COMP "sdram_dq[60]" SITE "AB7";
LOCATE COMP "sdram_dq[61]" SITE "AC6";
LOCATE COMP "sdram_dq[62]" SITE "AB5";
LOCATE COMP "sdram_dq[63]" SITE "AB6";
LOCATE COMP "sdram_dqm[7]" SITE "AC7";
IOBUF PORT "sdram_dq[56]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[57]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[58]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[59]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[60]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[61]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[62]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[63]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# USB FIFO bridge clock, bank 0
# CLK enters on PCLKT0_0 so that it reaches the primary clock network without fabric routing.
FREQUENCY PORT "usb_clk" 100 MHZ;
LOCATE COMP "usb_clk" SITE "C17";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;

# USB FIFO bridge data, banks 0 and 1
LOCATE COMP "usb_data[0]" SITE "D16";
LOCATE COMP "usb_data[1]" SITE "C16";
LOCATE COMP "usb_data[2]" SITE "F16";
LOCATE COMP "usb_data[3]" SITE "E16";
LOCATE COMP "usb_data[4]" SITE "C15";
LOCATE COMP "usb_data[5]" SITE "A15";
LOCATE COMP "usb_data[6]" SITE "F15";
LOCATE COMP "usb_data[7]" SITE "D15";
LOCATE COMP "usb_data[8]" SITE "B14";
LOCATE COMP "usb_data[9]" SITE "A14";
LOCATE COMP "usb_data[10]" SITE "D14";
LOCATE COMP "usb_data[11]" SITE "C14";
LOCATE COMP "usb_data[12]" SITE "F14";
LOCATE COMP "usb_data[13]" SITE "E14";
LOCATE COMP "usb_data[14]" SITE "C13";
LOCATE COMP "usb_data[15]" SITE "A13";
LOCATE COMP "usb_data[16]" SITE "A19";
LOCATE COMP "usb_data[17]" SITE "B19";
LOCATE COMP "usb_data[18]" SITE "C19";
LOCATE COMP "usb_data[19]" SITE "D19";
LOCATE COMP "usb_data[20]" SITE "E19";
LOCATE COMP "usb_data[21]" SITE "F19";
LOCATE COMP "usb_data[22]" SITE "A20";
LOCATE COMP "usb_data[23]" SITE "C20";
LOCATE COMP "usb_data[24]" SITE "D20";
LOCATE COMP "usb_data[25]" SITE "F20";
LOCATE COMP "usb_data[26]" SITE "A22";
LOCATE COMP "usb_data[27]" SITE "B22";
LOCATE COMP "usb_data[28]" SITE "C22";
LOCATE COMP "usb_data[29]" SITE "D22";
LOCATE COMP "usb_data[30]" SITE "E22";
LOCATE COMP "usb_data[31]" SITE "F22";
LOCATE COMP "usb_be[0]" SITE "F13";
LOCATE COMP "usb_be[1]" SITE "D13";
LOCATE COMP "usb_be[2]" SITE "A23";
LOCATE COMP "usb_be[3]" SITE "B23";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# USB FIFO bridge strobes and status, banks 0 and 1
LOCATE COMP "usb_txe_n" SITE "B11";
LOCATE COMP "usb_rxf_n" SITE "A11";
LOCATE COMP "usb_gpio[0]" SITE "E23";
LOCATE COMP "usb_gpio[1]" SITE "F23";
LOCATE COMP "usb_wr_n" SITE "D11";
LOCATE COMP "usb_rd_n" SITE "C11";
LOCATE COMP "usb_oe_n" SITE "F11";
LOCATE COMP "usb_reset_n" SITE "C23";
LOCATE COMP "usb_wakeup_n" SITE "D23";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_gpio[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_gpio[1]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# LEDs, bank 0
LOCATE COMP "led[0]" SITE "D7";
LOCATE COMP "led[1]" SITE "C7";
LOCATE COMP "led[2]" SITE "A4";
LOCATE COMP "led[3]" SITE "A5";
LOCATE COMP "led[4]" SITE "A2";
LOCATE COMP "led[5]" SITE "A3";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33;
