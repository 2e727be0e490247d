# expect: trip_n has more than one LOCATE
/^LOCATE COMP "trip_n"/p
