s/tag_pending <= newest_pending;/tag_pending <= 1'b0;/
