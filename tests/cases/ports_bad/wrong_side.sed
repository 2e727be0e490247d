# expect: sdram_clk is on A14 (bank 1, top), outside the sdram group
s/^\(LOCATE COMP "sdram_clk" *SITE \)"K21"/\1"A14"/
