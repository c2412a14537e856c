# expect: frozen-changed
# drop: LOCATE sramb_adv
LOCATE COMP "sramb_adv" SITE "AD3";
