# Bit 16 of the position lost from the position-by-frame term of the carry-save row
s/| (raw_a\[24:0\] & raw_c\[24:0\])/| ({raw_a[24:17], 1'b0, raw_a[15:0]} \& raw_c[24:0])/
