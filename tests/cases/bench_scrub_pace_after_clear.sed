# Bench fault: the scrubber's visit pace starts from 15 instead of 0 after a
# clear, which delays every scrub visit of the sweep by one cycle.
# expect: after the core reset release on an idle block
/end else if (clear_start || clearing_q) begin/,/end else begin/s/pace_q <= '0;/pace_q <= '1;/
