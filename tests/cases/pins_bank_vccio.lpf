# expect: bank-vccio frozen-changed
# drop: IOBUF qspi_sck
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
