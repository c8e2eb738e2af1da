s/^\(    status\.prio_ack  *= \)prio_acked;$/\1prio_expected - 1'b1;/
