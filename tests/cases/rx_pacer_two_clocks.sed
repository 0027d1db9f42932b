# Clears bit 1 of the pacer's hold count as it counts down, so its pulses come two clocks apart instead of four
s/^                hold <= hold - 2'd1;$/                hold <= (hold - 2'd1) \& 2'b01;/
