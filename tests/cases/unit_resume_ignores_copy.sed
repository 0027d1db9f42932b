# Link resume ends at a frame start whatever copy runs or waits
s/^\( *\)if (resume_frame && !nominal_busy && (!copy_busy || copy_deferred)) begin$/\1if (resume_frame) begin/
