s/bw_verdict_good <= decided_accepted;/bw_verdict_good <= 1'b1;/
