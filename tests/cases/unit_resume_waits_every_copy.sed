# Link resume waits at every frame start while any copy runs or waits
s/^\( *\)if (resume_frame && !nominal_busy && (!copy_busy || copy_deferred)) begin$/\1if (resume_frame \&\& !copy_busy) begin/
