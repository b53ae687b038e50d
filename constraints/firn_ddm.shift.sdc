# Firn-DDM top, scan shift mode

set ::sdc_mode shift
source [file join [file dirname [info script]] firn_ddm.common.sdc]
