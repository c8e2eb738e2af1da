s/pass_room <= !pass_limited || /pass_room <= 1'b1 || /
