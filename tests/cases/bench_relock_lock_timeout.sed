# Counts a lock time-out in self-refresh while the loop is unlocked, so the wait for lock ends in a failure
s/^                end else if (resume_ready) begin$/                end else if (panel_frame_start \&\& !locked \&\& frame_count + 8'd1 >= lock_timeout) begin\n                    lock_failed = 1'b1;\n&/
