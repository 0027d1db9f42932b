s/line_length_loaded <= apply_valid && (apply_index == 5'(LINE_NOM));/line_length_loaded <= apply_valid;/
