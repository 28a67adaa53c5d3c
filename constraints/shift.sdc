# Salal scan shift mode, 140 MHz grade

set sdc_mode shift
set dec_func_period 7.14
source [file join [file dirname [info script]] salal.sdc]
