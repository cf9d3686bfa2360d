# every mode at both corners, since the three share one trunk
# a mode's scene comes before its constraints, so that the port budgets find the built tree's mean arrival
# scan_en is low in the functional modes; shift times the scan paths
set ::clock_tree_built 1
set slow_libs [concat $::env(LIB_FILES) $::env(SLOW_MACRO_LIBS)]
set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)]

read_sdc -mode wide $::env(SDC_FILE)
read_sdc -mode wide $::env(SCAN_IDLE_SDC)
set_propagated_clock [all_clocks]

set_mode narrow
define_scene narrow_slow -mode narrow -liberty $slow_libs
define_scene narrow_fast -mode narrow -liberty $fast_libs
read_sdc -mode narrow $::env(NARROW_SDC_FILE)
read_sdc -mode narrow $::env(SCAN_IDLE_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode wide
