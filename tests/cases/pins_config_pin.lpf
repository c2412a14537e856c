# expect: config-pin frozen-changed
# drop: LOCATE sramb_adv
LOCATE COMP "sramb_adv" SITE "AE2";
