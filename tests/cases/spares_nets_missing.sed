# reach: 1000
# expect: FAIL input:
/^NETS /,/^END NETS/d
