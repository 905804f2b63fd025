s/^  assign start_held = is_start & negotiating_sync;$/  assign start_held = 1'b0;/
