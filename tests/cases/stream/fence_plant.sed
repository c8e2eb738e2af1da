s/fence_busy <= (fence_owed \& fence_live \& fence_match) != '0 || /fence_busy <= /
