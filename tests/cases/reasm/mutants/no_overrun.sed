s/assign overrun_drop   = take \&\& !length_drop \&\& used_after > 10'(WINDOW);/assign overrun_drop   = 1'b0;/
