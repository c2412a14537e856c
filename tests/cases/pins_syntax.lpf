# expect: syntax
LOCAT COMP "rx_frame" SITE "H3";
