# Collar at the output queue's depth, bit 6 of the address inverted
read_slang --top bist_collar -G DEPTH=64 -G ADDR_WIDTH=6 -G WIDTH=64 rtl/sram/bist_collar.sv
rename bist_collar gold
design -stash gold

read_slang --top bist_collar_b6 -G DEPTH=64 -G ADDR_WIDTH=6 -G WIDTH=64 bist_collar_b6.sv
rename bist_collar_b6 gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc; opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
