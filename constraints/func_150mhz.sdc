# Salal functional mode, 150 MHz grade

set sdc_mode func
set dec_func_period 6.666
source [file join [file dirname [info script]] salal.sdc]
