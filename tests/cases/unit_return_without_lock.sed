# Neither self-refresh nor link resume looks at the lock, so a return after a failed switch resumes unlocked
s/assign resume_ready = return_asked \&\& lock_current \&\& (settle_count == RESUME_SETTLE);/assign resume_ready = return_asked;/
s/^                if (!lock_current) begin$/                if (1'b0) begin/
