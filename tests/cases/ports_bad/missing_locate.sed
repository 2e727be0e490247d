# expect: gate_in[7] has no LOCATE
/^LOCATE COMP "gate_in\[7\]"/d
