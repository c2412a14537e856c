# expect: shared-ball frozen-changed
# drop: LOCATE irq_n
LOCATE COMP "irq_n" SITE "L26";
