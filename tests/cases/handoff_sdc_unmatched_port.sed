# mode: func
# expect: warnings or errors
s/\[get_ports cand_ready\]/[get_ports cand_ready_spare]/
