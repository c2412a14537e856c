# expect: lvds-site frozen-changed
# drop: LOCATE tx0_data[0]
LOCATE COMP "tx0_data[0]" SITE "C23";
