# expect: unknown-port
LOCATE COMP "spare_led" SITE "W2";
IOBUF PORT "spare_led" IO_TYPE=LVCMOS25;
