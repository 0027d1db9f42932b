# The target of a switch request in the cycle that self-refresh entry ends is lost
/^            switch_pending <= switch_request/{n;s/if (switch_request) begin/if (switch_request \&\& !(state == PSR_ENTRY \&\& sdp_sent)) begin/}
