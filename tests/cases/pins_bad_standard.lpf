# expect: bad-standard frozen-changed
# drop: IOBUF irq_n
IOBUF PORT "irq_n" IO_TYPE=LVCMOS18;
