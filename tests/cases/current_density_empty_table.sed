# file: VDD.current.csv
# expect: no current rows
# Keep only the header
2,$d
