# Ends the hold after a window miss at the next line start instead of the next frame start
s/^            end else if (frame_start) begin$/            end else if (line_start) begin/
