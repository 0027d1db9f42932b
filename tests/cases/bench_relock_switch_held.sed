# Keeps a switch request waiting in self-refresh while a return waits there for lock
/^            SELF_REFRESH: begin$/,/^            end$/s/if (switch_pending) begin/if (switch_pending \&\& !return_kept) begin/
