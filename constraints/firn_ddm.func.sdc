# Firn-DDM top, functional mode

set ::sdc_mode func
source [file join [file dirname [info script]] firn_ddm.common.sdc]
