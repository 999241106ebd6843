# file: flow_global.tsv
# expect: fields
# Cut the last field of one row
5s/\t[^\t]*$//
