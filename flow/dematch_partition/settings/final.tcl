# Partition final settings

set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
