set period_ps 10000
set scan_enable 1
source [file join [file dirname [info script]] slice.sdc]
