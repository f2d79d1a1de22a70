s/end else if (restart) begin/end else if (1'b0) begin/
