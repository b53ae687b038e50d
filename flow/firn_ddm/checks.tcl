# Top check limits

set check_utilization_basis free
set check_max_utilization 0.62
set check_aspect {1.1 1.3}
set check_max_channel 10.0

# Hold the spine to the unturned sign SRAMs, 42 um tall with a 1.5 um halo on either side
set check_spine {45.0 46.0}

# Keep the sign SRAMs unturned, with the pin edge west toward the merge. Turned by a right angle, none of
# their M4 pins has an access point, because M4 is horizontal and the abstract obstructs M4 around each pin.
set check_macros {
  fakeram_256x64 {R0 west {}}
}
set check_ports {
  in_* left spine
  out_* right spine
  test_* bottom {between u_partition2 u_partition3}
  scan_* bottom {between u_partition2 u_partition3}
  bist_* bottom {between u_partition2 u_partition3}
  clk top {between u_partition0 u_partition1}
  rst_n top {between u_partition0 u_partition1}
}
set check_supply_pin_layers {M8 M9}
