# registers whose next state the patch changes: the pulse's two registers, whose start now follows time_out's seconds,
# the three new registers that hold the seconds flag and the correction's carry, and the response bit that the new ID
# sets
ECO_REGISTERS := u_timescale.pps_out u_timescale.pps_remaining[0] u_timescale.pps_remaining[1] \
	u_timescale.pps_remaining[2] u_timescale.second_held u_timescale.correction_carry_before[0] \
	u_timescale.correction_carry_before[1] u_registers.response_data[0]
ECO_NEIGHBOURS := u_timescale.second_held u_timescale.second_crossed \
	u_timescale.correction_carry_before[0] u_timescale.pps_remaining[0] \
	u_timescale.correction_carry_before[1] u_timescale.pps_remaining[1]

# the loop processor's gated tree takes a delay buffer, and the SRAM clocked latest skips one
ECO_CLOCK_SCRIPT := flow/eco_core_skew.tcl

# the project's own targets with the ECO's goal for the block skew
TARGET_SETTINGS := eco/pps_once_targets.toml

# the tree's target that runs the timescale's unit bench and the case pps_switch on release 1.2's RTL
ECO_REPRODUCE := pps-switch-earlier

# eco/pps_once.start.md5 holds md5sum of release 1.2's final.def, final.v, final.gds and final.spef from its sign-off
# run (run 019, commit a9a7096)
