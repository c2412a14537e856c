# expect: not-a-ball frozen-changed
# drop: LOCATE sramb_addr[3]
LOCATE COMP "sramb_addr[3]" SITE "A1";
