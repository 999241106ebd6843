# Netlist fault for the reset check: the cand_ready flop loses its reset and holds its own value
/u_gather\.cand_ready_q/,/);/{
  s/\.D([^)]*)/.D(cand_ready)/
  s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
}
