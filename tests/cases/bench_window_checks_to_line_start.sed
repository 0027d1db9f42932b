# Keeps a closed line's checks on until the next line start after a miss, so a width miss at the line end is followed by a length miss at that start
s/^            end else if (line_start || miss_now) begin$/            end else if (line_start) begin/
