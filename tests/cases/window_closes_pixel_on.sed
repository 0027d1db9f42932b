# Lets the line window close while the input's pixel path is on
s/^    assign allowed = ready \& ~hold \& ~pixel_enable \& width_fits;$/    assign allowed = ready \& ~hold \& width_fits;/
