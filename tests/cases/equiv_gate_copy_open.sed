# Ties the enable of the first region copy of the panel's line-word clock gate high
/^ sky130_fd_sc_hd__sdlclkp_[0-9]* \\u_panel\.u_gate_word\.u_cell_region1 /,/;$/s/\.GATE([^)]*)/.GATE(1'b1)/
