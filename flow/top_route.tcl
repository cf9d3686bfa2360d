source flow/top_corners.tcl
source flow/scan_cells.tcl
source flow/top_clock_balance.tcl

# The repair runs in a session of its own on the stored global routes. In the session that made them, repair_design
# on the gated top of release 1.4 ran away and inserted 148,087 buffers, where it inserts about 9,000 on the stored
# routes (run 026).
set out $::env(OUT_DIR)
read_db $out/steps/5_1_global_route.odb
source flow/top_modes.tcl
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# repair on the global routes, then route the changed nets again
# The clock branches are balanced again once setup repair has had its turn at the trees, and before hold repair,
# because the placement priced the clock wires of each branch differently from the router. The global routes in
# turn price the tree builder's nets later than extraction does, by about one delay buffer against a gate's feed,
# so an early branch is padded only to within route_allowance ps of the latest. The engines' H-tree is left as the
# tree stage balanced it, because the error against it is twice that, and padding it cost the paths from the
# engines into the top their setup.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set route_allowance 25.0
balance_core_branches -global_routing $route_allowance {core_registers core_gate}
balance_memory_branches $::env(MEMORY_CLOCK_LEAD) -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt
write_db $out/steps/5_2_repair_timing.odb

estimate_parasitics -global_routing
foreach scene {slow fast narrow_slow narrow_fast shift_slow shift_fast} {
  puts "scene $scene at global route"
  report_checks -path_delay min_max -scenes $scene -format slack_only
}

# detailed route
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $out/route_drc.rpt \
  -verbose 1
write_db $out/steps/5_3_detailed_route.odb

check_antennas -report_file $out/antenna.rpt

# the stage fails on any marker that the router leaves
set markers [detailed_route_num_drvs]
puts "router markers: $markers"
if {$markers > 0} {
  error "detailed route left $markers markers, see $out/route_drc.rpt"
}

write_db $out/route.odb
