# mode: func
# expect: differs from the library session
s/-max 3.3 \$hit_inputs/-max 3.2 $hit_inputs/
