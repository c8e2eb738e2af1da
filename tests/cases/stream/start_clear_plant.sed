s/    end else if (check_issued) begin/    end else if (1'b0) begin/
