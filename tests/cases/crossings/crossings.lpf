# CLOCKS
FREQUENCY PORT "bx_clk_p" 40.0 MHz;
FREQUENCY PORT "xtal_clk" 125.0 MHz;
FREQUENCY PORT "rgmii_rxc" 125.0 MHz;
LOCATE COMP "bx_clk_p" SITE "AD1";
IOBUF PORT "bx_clk_p" IO_TYPE=LVDS;
LOCATE COMP "xtal_clk" SITE "B3";
IOBUF PORT "xtal_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxc" SITE "AM30";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;

# DATA
LOCATE COMP "data_in[0]" SITE "A2";
LOCATE COMP "data_in[1]" SITE "A3";
LOCATE COMP "data_in[2]" SITE "A4";
LOCATE COMP "data_in[3]" SITE "A5";
LOCATE COMP "data_out[0]" SITE "D7";
LOCATE COMP "data_out[1]" SITE "C7";
LOCATE COMP "data_out[2]" SITE "B7";
LOCATE COMP "data_out[3]" SITE "A7";
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS33;
