set core_source pll_lo
set core_period 2443.8
set adc_period 24438.0

source [file join [file dirname [info script]] mica_bb_functional.sdc]
