source [file join [file dirname [info script]] top_libraries.tcl]
read_db $::env(OUT_DIR)/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias between M6 and M7 go at a 78 nm cut pitch, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# engines: their M6 supply straps meet the top's M7 straps
define_pdn_grid -name engines -voltage_domains CORE -macro -cells corr_engine -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins meet M5 straps of their own grid
# The grid's halo stays inside the 2 um that the rows keep from an SRAM. With both at 2 um, the standard-cell
# straps lost their vias to the first rail past the halo, which was then fed only beside the SRAM, 40 um away.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x64 fakeram7_2048x39} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/pdn.odb
