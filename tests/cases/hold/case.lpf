# Pins of the hold cases, LFE5U-85F CABGA381

FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "A4";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;

LOCATE COMP "d" SITE "J3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "K3";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
