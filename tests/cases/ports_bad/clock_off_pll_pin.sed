# expect: clk_osc is on W3, the plan needs the LLC_GPLL0T_IN pin
s/^\(LOCATE COMP "clk_osc" *SITE \)"W2"/\1"W3"/
