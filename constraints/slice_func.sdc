set period_ps 941
set scan_enable 0
source [file join [file dirname [info script]] slice.sdc]
