set revision B0
source [file join [file dirname [info script]] .. scan_shift.sdc]
