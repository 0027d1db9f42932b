# The alignment FIFO is full at 96 words instead of 2,048
s/(write_ptr == (\([a-z_]*\) ^ DEPTH));/(write_ptr == (\1 + 12'd96));/
