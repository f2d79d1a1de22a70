s/assign probe_drop    = probe_valid \&\& live \&\& at_or_after(named, partial_number);/assign probe_drop    = 1'b0;/
