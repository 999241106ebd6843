# file: VDD.current.csv
# expect: no column 'Current'
# Drop the current column from the header
1s/,Current$//
