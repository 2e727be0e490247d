# expect: gate_in[0] is on configuration ball AA1
s/^\(LOCATE COMP "gate_in\[0\]" *SITE \)"V3"/\1"AA1"/
