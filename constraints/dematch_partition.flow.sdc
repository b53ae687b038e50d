# Dematcher partition, implementation flow

set ::sdc_mode flow
source [file join [file dirname [info script]] dematch_partition.common.sdc]
