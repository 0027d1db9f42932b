# Leaves the scan data pin of the sb_irq port register open
/^ sky130_fd_sc_hd__sdf[a-z0-9_]* \\u_sideband\.sb_irq\$_DFF_PP0_ /,/;$/s/\.SCD([^)]*)/.SCD()/
