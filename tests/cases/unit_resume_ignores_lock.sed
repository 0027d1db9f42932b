# Link resume goes on to normal when the loop restarts or loses lock
s/^                if (!lock_current) begin$/                if (1'b0) begin/
