# expect: bad-standard shared-ball frozen-changed
# drop: IOBUF qspi_io[0]
IOBUF PORT "qspi_io[0]" IO_TYPE=LVDS;
