# Keeps a switch request waiting in self-refresh while self-refresh is requested
/^            SELF_REFRESH: begin$/,/^            end$/s/if (switch_pending) begin/if (switch_pending \&\& !psr_request) begin/
