# Top ECO settings

# Keep this much hold slack at every corner, for the difference between the
# flow's extraction and sign-off's
set eco_hold_margin_ps 8
set eco_pad_setup_floor_ps 30
set eco_pad_cell BUFx2_ASAP7_75t_R
set eco_pad_row_offset 1.35
set eco_corners {SS TT FF}

# Repair in at most this many passes, each on the extraction of the last
# pass's result; one more pass then only counts what is left
set eco_max_passes 3
