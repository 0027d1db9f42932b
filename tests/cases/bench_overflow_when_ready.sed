# Counts a packer overflow for every word the FIFO takes instead of every word it refuses
s/^    assign overflow_event = pix_valid & ~pix_ready;$/    assign overflow_event = pix_valid \& pix_ready;/
