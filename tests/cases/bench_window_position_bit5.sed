# Holds bit 5 of the line position at 0 while it counts, so a window that closed never reaches its opening group
s/^            position <= position + 12'd1;$/            position <= (position + 12'd1) \& 12'hFDF;/
