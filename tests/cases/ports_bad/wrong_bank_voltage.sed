# expect: bank 7 mixes VCCIO
s/^\(IOBUF PORT "rgmii_txd\[2\]" *\)IO_TYPE=LVCMOS25/\1IO_TYPE=LVCMOS33/
