# file: VSS.current.csv
# expect: FAIL VSS TopVia1
# Put 40 mA through one TopVia1 row, more than any TopVia1 array of the grid takes
0,/^Metal5,[^,]*,[^,]*,TopMetal1,/{/^Metal5,[^,]*,[^,]*,TopMetal1,/s/,[^,]*$/,4.0e-02/}
