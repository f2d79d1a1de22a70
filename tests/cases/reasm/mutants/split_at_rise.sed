s/assign restart_end      = restart_seen \&\& !restart;/assign restart_end      = restart \&\& !restart_seen;/
s/assign restart_sent     = released_waiting > 8'(restart_waiting) ? 8'(restart_waiting) : released_waiting;/assign restart_sent     = released_waiting > 8'(entries) ? 8'(entries) : released_waiting;/
s/(restart_end ? 9'(restart_waiting) - 9'(restart_sent) : 9'd0)/(restart_end ? 9'(entries) - 9'(restart_sent) : 9'd0)/
