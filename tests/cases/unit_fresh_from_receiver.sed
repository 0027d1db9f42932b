# Link resume takes the receiver's frame start as the fresh frame instead of one written into the FIFO
s/end else if (frame_written) begin/end else if (target_frame) begin/
