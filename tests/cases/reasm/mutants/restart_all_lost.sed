s/assign restart_sent     = released_waiting > 8'(restart_waiting) ? 8'(restart_waiting) : released_waiting;/assign restart_sent     = 8'd0;/
