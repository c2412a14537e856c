# expect: lvds-site frozen-changed
# drop: LOCATE rx_data[0]
LOCATE COMP "rx_data[0]" SITE "J1";
