# expect: no-pin frozen-missing
# drop: LOCATE sramt_addr[4]
