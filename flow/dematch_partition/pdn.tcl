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
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
