# The stream stops as soon as self-refresh entry starts, not at the frame start after the packet
s/^        if (panel_frame_start) begin$/        if (panel_frame_start || (state_next == PSR_ENTRY)) begin/
s/^            stream_enable_next = (state_next != SELF_REFRESH) \&\& read_settled;$/            stream_enable_next = (state_next != SELF_REFRESH) \&\& (state_next != PSR_ENTRY) \&\& read_settled;/
