# Self-refresh is left without the lock, and link resume goes on without it
s/assign resume_ready = return_asked && lock_current && (settle_count == RESUME_SETTLE);/assign resume_ready = return_asked;/
s/if (!lock_current) begin/if (1'b0) begin/
