# Top check limits

set check_utilization_basis free
set check_max_utilization 0.62
set check_aspect {1.1 1.3}
set check_max_channel 10.0
set check_spine {25.0 35.0}
set check_macros {
  fakeram_256x64 {R90 south {}}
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
