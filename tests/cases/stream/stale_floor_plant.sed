s/chain_floor <= newest_pending ? parked_intake : departed_intake;/chain_floor <= parked_any ? parked_intake : intake_serial - 8'd16;/
