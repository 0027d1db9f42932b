# The loop trims within the narrow range also while the wide range is selected
s/assign half_width = {(wide ? wide_range : narrow_range), 8'b0};/assign half_width = {narrow_range, 8'b0};/
