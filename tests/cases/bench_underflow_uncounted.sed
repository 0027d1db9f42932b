# Alignment FIFO underflows never reach PACKET_ERRORS
s/\.increment({1'b0, stream_fifo_errors\[1\]}),/.increment(2'b00),/
