# Keeps the read gate closed through link resume, so the stream starts a frame after video
s/^            read_enable <= (state_next != SELF_REFRESH) || stream_enable_next;$/            read_enable <= ((state_next != SELF_REFRESH) \&\& (state_next != LINK_RESUME)) || stream_enable_next;/
