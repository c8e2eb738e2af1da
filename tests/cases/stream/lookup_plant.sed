s/fetch_pending + fetch_stale + 3'(held) + 3'(fetch_stale != 3'd0)/fetch_pending + fetch_stale/
s/assign fetch_drop     = fetch_retarget || fetch_end;/assign fetch_drop     = fetch_retarget;/
s/read_stopped_sent *<= stop_known ? sent_now : '0;/read_stopped_sent <= '0;/
