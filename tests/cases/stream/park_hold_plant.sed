s/assign park_room   = block_room;/assign park_room   = 1'b0;/
