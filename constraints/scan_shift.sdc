source [file join [file dirname [info script]] revision.tcl]
set core_period 10000
set ring_period 10000
set scan_enable 1
source [file join [file dirname [info script]] almandine_iotlb.sdc]
