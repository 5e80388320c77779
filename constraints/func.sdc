source [file join [file dirname [info script]] revision.tcl]
set core_period $revision_period
set ring_period 4000
set scan_enable 0
source [file join [file dirname [info script]] almandine_iotlb.sdc]
