# file: VDD.current.csv
# expect: FAIL VDD Metal1 rails
# Raise the first horizontal Metal1 segment, on a rail, to 0.6 mA
0,/^Metal1,[^,]*,\([^,]*\),Metal1,[^,]*,\1,/{/^Metal1,[^,]*,\([^,]*\),Metal1,[^,]*,\1,/s/,[^,]*$/,6.0e-04/}
