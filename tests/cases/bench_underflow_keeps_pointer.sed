# A frame-start read returns to the recorded frame start only while the next word is readable, so after an underflow every read underflows
s/read_ptr_next = rd_frame_start ? frame_ptr_step : read_ptr_step;/read_ptr_next = (rd_frame_start \&\& sequence_readable) ? frame_ptr_step : read_ptr_step;/
