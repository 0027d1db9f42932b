# Takes the frame-start read only when the read side was already streaming, so the first frame after the read gate opens reads from a stale position
s/^            rd_frame_start <= read_now && waiting_slot\[SOF\];$/            rd_frame_start <= read_now \&\& waiting_slot[SOF] \&\& streaming;/
