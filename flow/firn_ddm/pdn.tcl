# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and local M5 straps for the spine and channels, with the mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
# Mesh M8 and M9 at half the partitions' strap pitch. At 10.8 um, run T6 read 2 to 3% of drop everywhere,
# most of it in the thin M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Keep each M5 to M8 stack to two rows of cuts. Across the full 1.6 um of an M8
# strap, its M6 and M7 pads broke the 640 nm limit on M6's vertical width
# (M6.W.2) at every crossing of run T6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the mesh through M7 straps. Stop the spine's M5 straps 2 um short of
# every macro, because a strap in line with an M5 pin at the edge leaves that pin no access.
define_pdn_grid -name partitions -macro -cells dematch_partition -grid_over_boundary -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Cross the sign SRAMs' flat M4 supply pins with M5 straps and drop them from the M8 mesh. The straps start
# 3.4 um east of the west pin edge, because a via stack closer than 2 um takes the pins' access away. The
# offset holds for R0 only.
define_pdn_grid -name signs -macro -cells fakeram_256x64 -grid_over_boundary -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid signs -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 3.4 -number_of_straps 7
add_pdn_connect -grid signs -layers {M4 M5}
add_pdn_connect -grid signs -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
