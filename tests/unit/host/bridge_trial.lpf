# Trial pins for the bridge packing check, not the board's pin plan
# clock
LOCATE COMP "usb_clk" SITE "L19";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "usb_clk" 100 MHZ;
# data, low half on the left side, high half on the right side
LOCATE COMP "usb_data[0]" SITE "B5";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[1]" SITE "C5";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[2]" SITE "A3";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[3]" SITE "B3";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[4]" SITE "B4";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[5]" SITE "C4";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[6]" SITE "C3";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[7]" SITE "D3";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[8]" SITE "D5";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[9]" SITE "E4";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[10]" SITE "E3";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[11]" SITE "E5";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[12]" SITE "F4";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[13]" SITE "F5";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[14]" SITE "A2";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[15]" SITE "B1";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[16]" SITE "E16";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[17]" SITE "F16";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[18]" SITE "D18";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[19]" SITE "E17";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[20]" SITE "E18";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[21]" SITE "F18";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[22]" SITE "F17";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[23]" SITE "G16";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[24]" SITE "G18";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[25]" SITE "H16";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[26]" SITE "H17";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[27]" SITE "H18";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[28]" SITE "J16";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[29]" SITE "J17";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[30]" SITE "K16";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_data[31]" SITE "K17";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS25;
# byte enables and flags on the right side
LOCATE COMP "usb_be[0]" SITE "C20";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[1]" SITE "D19";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[2]" SITE "E19";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_be[3]" SITE "E20";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_txe_n" SITE "F19";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_rxf_n" SITE "F20";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS25;
# strobes on the left side
LOCATE COMP "usb_wr_n" SITE "C2";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_rd_n" SITE "C1";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS25;
LOCATE COMP "usb_oe_n" SITE "D1";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "trial_reset" SITE "D2";
IOBUF PORT "trial_reset" IO_TYPE=LVCMOS25;
