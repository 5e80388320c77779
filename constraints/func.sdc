set core_period 833
set ring_period 4000
set scan_enable 0
source [file join [file dirname [info script]] almandine_iotlb.sdc]
