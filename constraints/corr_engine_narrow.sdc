set core_period 2443.8
set core_setup_uncertainty 73.3

source [file join [file dirname [info script]] corr_engine_functional.sdc]
