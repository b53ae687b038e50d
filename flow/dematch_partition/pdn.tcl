# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, which are also the block pins. The M5 straps stop at the core
# edge, because one that reaches the die edge beside an M5 port leaves that port no access.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 1.44 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the register files' M4 supply pins with dense M5 straps up to M6. Each takes its 7.5 mW at one
# point, and the core straps alone left up to 1.15% of drop there. The straps keep 2 um off the pin edge,
# because a via stack closer than that takes the pins' access away.
set sram_straps {
  fakeregfile_128x64 MY 0.3 16
  fakeregfile_32x46 MY 0.3 10
  fakeregfile_64x64 R0 2.3 16
}
foreach {cell orient offset count} $sram_straps {
  define_pdn_grid -name sram_$cell -macro -cells $cell -orient $orient -voltage_domains CORE
  add_pdn_stripe -grid sram_$cell -layer M5 -width 0.12 -spacing 0.072 -pitch 0.384 -offset $offset \
    -number_of_straps $count
  add_pdn_connect -grid sram_$cell -layers {M4 M5}
  add_pdn_connect -grid sram_$cell -layers {M5 M6}
}
