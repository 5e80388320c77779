set revision C0
source [file join [file dirname [info script]] .. func.sdc]
