set core_period 2443.8

source [file join [file dirname [info script]] corr_engine_functional.sdc]
