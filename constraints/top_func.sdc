# functional mode: clk at 1.0625 GHz, ring_clk at 250 MHz, scan_en low
set period_ps 941
set ring_period_ps 4000
set scan_enable 0
source [file join [file dirname [info script]] top.sdc]
