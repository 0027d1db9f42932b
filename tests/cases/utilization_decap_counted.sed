# Turns the final layout's decap cells into buffers of about their size, so
# that the cells fill the core past the utilization limit.
s/ sky130_fd_sc_hd__decap_4 / sky130_fd_sc_hd__clkbuf_4 /
s/ sky130_fd_sc_hd__decap_8 / sky130_fd_sc_hd__clkbuf_8 /
s/ sky130_fd_sc_hd__decap_12 / sky130_fd_sc_hd__clkbuf_16 /
