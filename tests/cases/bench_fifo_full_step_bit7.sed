# Bit 7 of the stepped read pointer at 0 in the full check after a read in sequence, so with that bit set a write is dropped at 1,921 words
s/(write_ptr == (read_ptr_step ^ DEPTH));/(write_ptr == ({read_ptr_step[11:8], 1'b0, read_ptr_step[6:0]} ^ DEPTH));/
