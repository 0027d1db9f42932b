# Clocks the line-length accumulator from the read branch, so the panel frame stops while the read gate is closed
/^    assign slot_due = /,/^    \/\/ Slot and line counters/s/posedge clk or negedge rst_n/posedge read_clk or negedge rst_n/
