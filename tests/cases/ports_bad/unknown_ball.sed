# expect: the package has no I/O ball A1
s/^\(LOCATE COMP "enc_z" *SITE \)"W23"/\1"A1"/
