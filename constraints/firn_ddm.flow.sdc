# Firn-DDM top, implementation flow

set ::sdc_mode flow
source [file join [file dirname [info script]] firn_ddm.common.sdc]

# Shorten the partitions' early arcs to what flat timing reads. A partition's timing view holds one
# table for both early and late delays, so its clock-to-output arcs time hold too long. In run T11
# the view gave 185.2 ps from u_partition0/clk to res_data[34] before derating, where the flat
# partition read 155.5 ps, and flat timing missed hold into u_merge by 9.8 ps at FF while the
# views met it by 10.8 ps.
set_timing_derate -early 0.83 -cell_delay [get_cells u_partition*]
