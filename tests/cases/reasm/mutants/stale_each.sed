s/ \&\& act_frame != sel_foreign \&\& !act_sender_counts;/ \&\& !act_sender_counts;/
