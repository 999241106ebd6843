# expect: unparsed line
0,/^    \.D(/s/^    \.D(\(.*\))/    .D \1/
