# expect: shared-ball frozen-changed
# drop: LOCATE crd_win
LOCATE COMP "crd_win" SITE "P2";
