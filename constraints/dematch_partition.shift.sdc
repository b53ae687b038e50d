# Dematcher partition, scan shift mode

set ::sdc_mode shift
source [file join [file dirname [info script]] dematch_partition.common.sdc]
