# Firn-DDM top, scan capture mode

set ::sdc_mode capture
source [file join [file dirname [info script]] firn_ddm.common.sdc]
