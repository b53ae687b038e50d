# Dematcher partition, memory BIST mode

set ::sdc_mode bist
source [file join [file dirname [info script]] dematch_partition.common.sdc]
