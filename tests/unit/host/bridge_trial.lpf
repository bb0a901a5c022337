# Bridge pins of the board's pin plan, and a spare pin for the trial reset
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
LOCATE COMP "trial_reset" SITE "F19";
IOBUF PORT "trial_reset" IO_TYPE=LVCMOS25;
