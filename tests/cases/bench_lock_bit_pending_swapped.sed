# Loads bit 9 of LOCK's sideband pending value on the writes to the other shadowed registers instead of its own (LOCK is the only register with this reset value)
s/^                if (write) begin$/                if (write != (RESET_VALUE == 32'h0004_4056 \&\& i == 9)) begin/
