# expect: ball R24 is used by enc_a and enc_b
s/^\(LOCATE COMP "enc_b" *SITE \)"P24"/\1"R24"/
