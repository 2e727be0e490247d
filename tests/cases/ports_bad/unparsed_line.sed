# expect: cannot parse
s/^LOCATE COMP "trip_n" *SITE "V21";/LOCATE COMP "trip_n" SITE "V21" BANK 3;/
