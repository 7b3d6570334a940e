FREQUENCY PORT "xtal_clk" 125.0 MHz;
LOCATE COMP "xtal_clk" SITE "B3";
IOBUF PORT "xtal_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "seed" SITE "A2";
IOBUF PORT "seed" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[0]" SITE "D7";
LOCATE COMP "parity[1]" SITE "C7";
LOCATE COMP "parity[2]" SITE "B7";
LOCATE COMP "parity[3]" SITE "A7";
IOBUF PORT "parity[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "parity[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "parity[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "parity[3]" IO_TYPE=LVCMOS33;
