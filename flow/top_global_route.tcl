source flow/top_corners.tcl
source flow/scan_cells.tcl

set out $::env(OUT_DIR)
read_db $out/cts.odb
source flow/top_modes.tcl
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global route
# without -allow_congestion the router stops on any overflow, so a routed database has none
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $out/congestion.rpt
write_db $out/steps/5_1_global_route.odb

