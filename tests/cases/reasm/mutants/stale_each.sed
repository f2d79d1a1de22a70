s/ \&\& act_frame != sel_foreign;/;/
