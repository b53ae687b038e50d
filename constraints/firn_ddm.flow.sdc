# Firn-DDM top, implementation flow

set ::sdc_mode flow
source [file join [file dirname [info script]] firn_ddm.common.sdc]
