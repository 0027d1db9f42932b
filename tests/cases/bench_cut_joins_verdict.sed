# Merges a cut packet's abort with the verdict of the packet before it into one event, so the two count one error when they meet in a clock
s/^    assign error_events = {1'b0, verdict_bad | drop} + {1'b0, abort_seen};$/    assign error_events = {1'b0, verdict_bad | drop | abort_seen};/
