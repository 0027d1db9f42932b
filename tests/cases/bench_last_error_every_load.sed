# Loads the phase loop's last_error in every cycle that its filter clock runs, so a restart takes the target's stale error
0,/^            if (error_valid) begin$/s//            if (1'b1) begin/
