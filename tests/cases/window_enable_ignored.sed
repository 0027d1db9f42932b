# Opens a closed window only at its predicted point, not at once when the pixel enable rises
s/^\(            end else if (!window_open \&\& (\)pixel_enable || \(miss_now || position >= open_at)) begin\)$/\1\2/
