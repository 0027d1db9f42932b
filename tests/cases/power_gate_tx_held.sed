# Ties the enable of the transmitter's root clock gate high
/^ sky130_fd_sc_hd__sdlclkp_[0-9]* \\u_gate_tx\.u_gate\.u_cell /,/;$/s/\.GATE([^)]*)/.GATE(1'b1)/
