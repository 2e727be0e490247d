# expect: rgmii_txc sets DRIVE on a 2.5 V pin
s/^\(IOBUF PORT "rgmii_txc" *IO_TYPE=LVCMOS25\)/\1 DRIVE=8/
