# Phase lock does not restart on a waiting switch request
/            PHASE_LOCK: begin/{n;s/if (switch_pending) begin/if (1'b0) begin/}
