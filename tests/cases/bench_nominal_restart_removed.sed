s/assign loop_restart = lock_restart || cfg_line_length_loaded;/assign loop_restart = lock_restart;/
