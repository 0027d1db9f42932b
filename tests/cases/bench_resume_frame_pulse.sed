# Link resume takes the receiver's frame-start pulse as the fresh frame, in place of a frame start written into the alignment FIFO
s/end else if (frame_written) begin/end else if (target_frame) begin/
