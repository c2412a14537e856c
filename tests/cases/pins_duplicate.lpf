# expect: duplicate
LOCATE COMP "rx_frame" SITE "H3";
