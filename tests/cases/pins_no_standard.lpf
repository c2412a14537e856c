# expect: no-standard
# drop: IOBUF reset_n
