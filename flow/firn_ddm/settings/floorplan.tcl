# Top floorplan settings

set channel 9.5
set edge_gap 2.0
set core_margin 1.08
set macro_halo 1.5
set top_supply_layer M9
set partition_rows {north {u_partition0 u_partition1} south {u_partition2 u_partition3}}

# Fit the unturned sign SRAMs, 42 um tall, with a 1.5 um halo above and below
set spine_height 45.0

# Leave room west of the sign SRAMs for the buffers of the east partitions' last pins
set sign_pin_clearance 6.0

# Keep cells 2.5 um off the partitions. The spine's M5 straps stop 2 um short of them for pin access, and
# a row that starts right at a strap's end gets no via on its outer rail. With 2.0 um that rail was fed
# only from the spine's west end, and run T6 read 12.2% of drop at its east end.
set partition_halo 2.5

# Drive the partitions' scan outputs from halfway to their ports
set scan_port_buffer BUFx4f_ASAP7_75t_R

# Registers left out of scan
set scan_plain {*shift_ring* *meta_q*}
