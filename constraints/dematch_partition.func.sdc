# Dematcher partition, functional mode

set ::sdc_mode func
source [file join [file dirname [info script]] dematch_partition.common.sdc]
