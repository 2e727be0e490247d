# expect: sdram_a[3] has no IO_TYPE
s/^\(IOBUF PORT "sdram_a\[3\]" *\)IO_TYPE=LVCMOS33 /\1/
