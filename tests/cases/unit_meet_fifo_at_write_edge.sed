# A word counts as readable from its macro write edge
s/^    assign sequence_level = written_ptr - read_ptr;$/    assign sequence_level = write_ptr - read_ptr;/
