# file: VSS.current.csv
# expect: is not a number
# Break the current of one row
3s/,[^,]*$/,1.0e-0x6/
