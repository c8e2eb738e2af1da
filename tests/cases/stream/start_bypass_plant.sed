s/  assign queue_idle   = .*/  assign queue_idle   = 1'b0;/
