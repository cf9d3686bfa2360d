set core_source pll_hi
set core_period 814.6
set adc_period 8146.0

source [file join [file dirname [info script]] mica_bb_functional.sdc]
