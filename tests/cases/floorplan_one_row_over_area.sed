# expect: over the limit of
s/^set core_rows .*/set core_rows 416/
