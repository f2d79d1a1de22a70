s/done_through <= frag_frame - 8'd1;/done_through <= done_through;/
s/done_through <= named;/done_through <= done_through;/
