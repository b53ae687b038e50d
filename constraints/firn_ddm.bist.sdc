# Firn-DDM top, memory BIST mode

set ::sdc_mode bist
source [file join [file dirname [info script]] firn_ddm.common.sdc]
