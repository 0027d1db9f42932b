# Keeps the measurement after a window miss, so the window may close again before a new line length is measured
s/^                ready <= 1'b0;$/                ready <= ready;/
