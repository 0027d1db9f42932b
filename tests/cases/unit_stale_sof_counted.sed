# An sof that comes out of the pipe before it has drained counts as a frame start written in link resume
s/assign frame_written = fifo_sof \&\& pipe_drained;/assign frame_written = fifo_sof \&\& pipe_clocked;/
