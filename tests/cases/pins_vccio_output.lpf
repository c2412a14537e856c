# expect: bank-vccio frozen-changed
# drop: LOCATE sramt_clk
LOCATE COMP "sramt_clk" SITE "W2";
