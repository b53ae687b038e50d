# Partition check limits

set check_utilization_basis core
set check_max_utilization 0.62
set check_aspect {1.0 1.3}
set check_macros {
  fakeregfile_128x64 {MY east {west south}}
  fakeregfile_32x46 {MY east {west}}
  fakeregfile_64x64 {R0 west {east south}}
}
set check_ports {
  clk bottom {fraction 0.49 0.51}
  blk_* bottom {fraction 0 0.5}
  cfg_* bottom {fraction 0 0.5}
  res_* bottom {fraction 0.5 1}
  * bottom {fraction 0 1}
}
set check_supply_pin_layers {M5 M6}
