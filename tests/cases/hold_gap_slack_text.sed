# file: signoff_func_fast.tsv
# expect: slack
# Put a word in place of one slack
3s/^\([^\t]*\)\t[^\t]*/\1\tunknown/
