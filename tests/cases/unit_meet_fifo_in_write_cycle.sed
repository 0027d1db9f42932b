# A word counts as readable in the cycle that it is presented
s/^    assign sequence_level = written_ptr - read_ptr;$/    assign sequence_level = write_ptr + 12'(write_accept) - read_ptr;/
