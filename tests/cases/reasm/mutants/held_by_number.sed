s/assign pop_held        = pop \&\& held_entries != '0;/assign pop_held        = 1'b0;/
s/assign pop_current     = pop \&\& held_entries == '0;/assign pop_current     = pop;/
