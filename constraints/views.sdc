set without_drivers 1
source [file join [file dirname [info script]] func.sdc]
