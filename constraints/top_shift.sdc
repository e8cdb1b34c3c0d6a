# scan shift at 100 MHz on both clocks, scan_en high
set period_ps 10000
set ring_period_ps 10000
set scan_enable 1
source [file join [file dirname [info script]] top.sdc]
