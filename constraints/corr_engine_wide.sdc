set core_period 814.6
set core_setup_uncertainty 24.4

source [file join [file dirname [info script]] corr_engine_functional.sdc]
