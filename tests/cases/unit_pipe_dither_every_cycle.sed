# The dither takes its enable in every cycle, as release 1.4 did
s/            if (load_settings) begin/            if (1'b1) begin/
