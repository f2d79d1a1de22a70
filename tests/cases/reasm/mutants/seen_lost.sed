s/up_seen\[c\] <= next_frame - 8'd1;/up_seen[c] <= up_seen[c];/
