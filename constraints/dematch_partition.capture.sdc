# Dematcher partition, scan capture mode

set ::sdc_mode capture
source [file join [file dirname [info script]] dematch_partition.common.sdc]
