# Never passes a window miss on to the WINDOW register, so misses are not counted
s/^            window_miss <= miss_now;$/            window_miss <= 1'b0;/
