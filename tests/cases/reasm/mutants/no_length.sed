s/assign length_drop    = take \&\& bytes_total > 11'(MAX_FRAME_BYTES);/assign length_drop    = 1'b0;/
