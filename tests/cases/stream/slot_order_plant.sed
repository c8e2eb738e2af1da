s/ && older\[t\]\[s\])$/ \&\& older[t][s] \&\& 1'b0)/
