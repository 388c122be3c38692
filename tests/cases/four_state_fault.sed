# drop the reset of the drain engine's current entry flag
/current_valid <= 1'b0;/d
