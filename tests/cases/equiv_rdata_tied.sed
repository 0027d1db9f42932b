# Ties the data input of the sb_rdata[0] port register low
/^ sky130_fd_sc_hd__[a-z0-9_]* \\u_sideband\.sb_rdata\[0\]\$_DFF_PP0_ /,/;$/s/\.D([^)]*)/.D(1'b0)/
