s/up_seen\[c\]              <= seen_named;/up_seen[c]              <= up_seen[c];/
