# scan_en is held low in the functional modes; the flow leaves it free so that the shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]
