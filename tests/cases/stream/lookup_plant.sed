s/fetch_pending + fetch_stale + 3'(held) + 3'(spare)/fetch_pending + fetch_stale/
s/assign fetch_drop     = fetch_retarget || fetch_end;/assign fetch_drop     = fetch_retarget;/
s/!(stale_across \&\& fetch_pending != 3'd0) \&\& //
s/read_stopped_sent *<= stop_known ? sent_now : '0;/read_stopped_sent <= '0;/
