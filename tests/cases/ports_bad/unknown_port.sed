# expect: LOCATE names dac_data[16], which is not a port
s/^LOCATE COMP "dac_data\[15\]"/LOCATE COMP "dac_data[16]"/
