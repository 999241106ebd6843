# expect: no register matches
s/gen_lane\[0\]\.u_fit_lane\.mult_offset_q/gen_lane[0].u_fit_lane.mult_offset_r/
