set core_period 814.6

source [file join [file dirname [info script]] corr_engine_functional.sdc]
