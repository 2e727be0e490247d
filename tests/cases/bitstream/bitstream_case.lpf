LOCATE COMP "clk_osc" SITE "W2";
LOCATE COMP "din"     SITE "N6";
LOCATE COMP "dout"    SITE "H6";
LOCATE COMP "led[0]"  SITE "K6";
LOCATE COMP "led[1]"  SITE "H4";
LOCATE COMP "led[2]"  SITE "L5";
LOCATE COMP "led[3]"  SITE "F5";
IOBUF PORT "dout" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 25 MHZ;
