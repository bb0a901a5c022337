# gmunden-pat pin plan, LFE5U-85F CABGA381

# Reference clock, bank 7 PLL input
FREQUENCY PORT "clk_ref" 25 MHZ;
LOCATE COMP "clk_ref" SITE "A4";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25;

# Internal clocks
FREQUENCY NET "clk_core" 90 MHZ;
FREQUENCY NET "clk_sdram" 133.333 MHZ;
# The oscillator is constrained at its nominal rate plus the assumed 15% tolerance.
FREQUENCY NET "clk_osc" 44.6 MHZ;

# Front-end link left, banks 7 and 6
FREQUENCY PORT "fe_l_clk" 240 MHZ;
FREQUENCY NET "sclk_l" 120 MHZ;
LOCATE COMP "fe_l_clk" SITE "G3";
IOBUF PORT "fe_l_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_frame" SITE "F2";
IOBUF PORT "fe_l_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[0]" SITE "H4";
IOBUF PORT "fe_l_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[1]" SITE "H5";
IOBUF PORT "fe_l_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[2]" SITE "C1";
IOBUF PORT "fe_l_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[3]" SITE "D2";
IOBUF PORT "fe_l_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[4]" SITE "A2";
IOBUF PORT "fe_l_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[5]" SITE "B2";
IOBUF PORT "fe_l_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[6]" SITE "F4";
IOBUF PORT "fe_l_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[7]" SITE "E5";
IOBUF PORT "fe_l_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[8]" SITE "E4";
IOBUF PORT "fe_l_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[9]" SITE "C3";
IOBUF PORT "fe_l_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[10]" SITE "C4";
IOBUF PORT "fe_l_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[11]" SITE "A3";
IOBUF PORT "fe_l_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[12]" SITE "B5";
IOBUF PORT "fe_l_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[13]" SITE "G2";
IOBUF PORT "fe_l_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[14]" SITE "H2";
IOBUF PORT "fe_l_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_l_data[15]" SITE "J4";
IOBUF PORT "fe_l_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Front-end link right, banks 2 and 3
FREQUENCY PORT "fe_r_clk" 240 MHZ;
FREQUENCY NET "sclk_r" 120 MHZ;
LOCATE COMP "fe_r_clk" SITE "J19";
IOBUF PORT "fe_r_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_frame" SITE "J20";
IOBUF PORT "fe_r_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[0]" SITE "G19";
IOBUF PORT "fe_r_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[1]" SITE "J18";
IOBUF PORT "fe_r_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[2]" SITE "E20";
IOBUF PORT "fe_r_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[3]" SITE "F20";
IOBUF PORT "fe_r_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[4]" SITE "C20";
IOBUF PORT "fe_r_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[5]" SITE "D20";
IOBUF PORT "fe_r_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[6]" SITE "K16";
IOBUF PORT "fe_r_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[7]" SITE "H18";
IOBUF PORT "fe_r_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[8]" SITE "J17";
IOBUF PORT "fe_r_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[9]" SITE "F17";
IOBUF PORT "fe_r_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[10]" SITE "G16";
IOBUF PORT "fe_r_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[11]" SITE "D18";
IOBUF PORT "fe_r_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[12]" SITE "E18";
IOBUF PORT "fe_r_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[13]" SITE "C18";
IOBUF PORT "fe_r_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[14]" SITE "E16";
IOBUF PORT "fe_r_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_r_data[15]" SITE "L20";
IOBUF PORT "fe_r_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Front-end control, bank 6
LOCATE COMP "fe_spi_sclk" SITE "J3";
IOBUF PORT "fe_spi_sclk" IO_TYPE=LVCMOS25;
LOCATE COMP "fe_spi_mosi" SITE "K3";
IOBUF PORT "fe_spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "fe_spi_miso" SITE "K2";
IOBUF PORT "fe_spi_miso" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "fe_spi_cs_n" SITE "J1";
IOBUF PORT "fe_spi_cs_n" IO_TYPE=LVCMOS25;
LOCATE COMP "fe_reset_n" SITE "H1";
IOBUF PORT "fe_reset_n" IO_TYPE=LVCMOS25;

# Bridge, banks 3 and 6
FREQUENCY PORT "usb_clk" 100 MHZ;
LOCATE COMP "usb_clk" SITE "L19";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_txe_n" SITE "M19";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_rxf_n" SITE "L16";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_wr_n" SITE "L17";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_rd_n" SITE "L18";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_oe_n" SITE "M18";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_reset_n" SITE "N16";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_wakeup_n" SITE "M17";
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[0]" SITE "N18";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[1]" SITE "P17";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[2]" SITE "N17";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[3]" SITE "P16";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[4]" SITE "R16";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[5]" SITE "R17";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[6]" SITE "T16";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[7]" SITE "N19";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[8]" SITE "N20";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[9]" SITE "P19";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[10]" SITE "P18";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[11]" SITE "P20";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[12]" SITE "R20";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[13]" SITE "T20";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[14]" SITE "U20";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[15]" SITE "T19";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[16]" SITE "R18";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[17]" SITE "U19";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[18]" SITE "T18";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[19]" SITE "U18";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[20]" SITE "K1";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[21]" SITE "K4";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[22]" SITE "K5";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[23]" SITE "L4";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[24]" SITE "L5";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[25]" SITE "M5";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[26]" SITE "M4";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[27]" SITE "N5";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[28]" SITE "N4";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[29]" SITE "P5";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[30]" SITE "N3";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[31]" SITE "M3";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[0]" SITE "L3";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[1]" SITE "L2";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[2]" SITE "N2";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[3]" SITE "M1";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS25;

# SDRAM, banks 0 and 1
LOCATE COMP "sdram_clk" SITE "D6";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E7";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "D7";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "C6";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "C7";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "E8";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "D8";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "C8";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "B8";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "A7";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "A8";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "D9";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "E9";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "C9";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "D10";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "E10";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "B9";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "C10";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "A9";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "B10";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "A10";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "A11";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "B11";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "C11";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "D11";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "E11";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "B12";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "C12";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "D12";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "E12";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "A12";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "A13";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "B13";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "C13";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "D13";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "E13";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "A14";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "C14";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "D14";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "E14";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "A15";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "B15";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "C15";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "D15";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "E15";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "A16";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "B16";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "C16";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "D16";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "B17";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "C17";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "A17";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "B18";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "A18";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "B19";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "A19";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "B20";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# Laser, bank 0
# Pull the safety outputs low so an unconfigured or reset output never fires.
LOCATE COMP "laser_fire" SITE "A6";
IOBUF PORT "laser_fire" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "laser_lambda[0]" SITE "B6";
IOBUF PORT "laser_lambda[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "laser_lambda[1]" SITE "E6";
IOBUF PORT "laser_lambda[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# Interlock and status, bank 8
LOCATE COMP "interlock_n" SITE "R1";
IOBUF PORT "interlock_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "status_led[0]" SITE "T1";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[1]" SITE "U1";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS33;
