# file: flow_cts.tsv
# expect: has no fast scene
# Drop every row of the fast corner
/^fast\t/d
