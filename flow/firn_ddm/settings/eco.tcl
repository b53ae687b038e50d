# Top ECO settings

# Keep this much hold slack at every corner, for the difference between the
# flow's extraction and sign-off's
set eco_hold_margin_ps 8
set eco_pad_setup_floor_ps 30
set eco_pad_cell BUFx2_ASAP7_75t_R
set eco_pad_row_offset 1.35
set eco_corners {SS TT FF}

# Take off the flow's hold pads that the data inputs' paths do not need, down
# to the margin and this guard for the wires that change
set eco_trim_ports {in_*}
set eco_trim_guard_ps 6

# Repair in at most this many passes, each on the extraction of the last
# pass's result; one more pass then only counts what is left. The top takes
# four, because in run T22 a route change of the second pass put scan_out[0]
# back over the slew limit and the third pass's repair was left unchecked.
set eco_max_passes 4
