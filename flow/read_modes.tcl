# wide mode at both corners, and shift at the fast corner for the hold of the scan paths
# a mode's scene comes before its constraints, so that the port budgets find the built tree's mean arrival
set ::clock_tree_built 1
read_sdc -mode wide $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode wide
