# Keeps the line window's measured state through a receive reset, so the window may close on the first line after it
s/^            ready <= 1'b0;$/            ready <= ready;/
