# registers whose next state the patch changes: the pulse's two registers, whose start now follows time_out's seconds,
# the three new registers that hold the seconds flag and the correction's carry, and the response bit that the new ID
# sets
ECO_REGISTERS := u_timescale.pps_out u_timescale.pps_remaining[0] u_timescale.pps_remaining[1] \
	u_timescale.pps_remaining[2] u_timescale.second_held u_timescale.correction_carry_before[0] \
	u_timescale.correction_carry_before[1] u_registers.response_data[0]
ECO_NEIGHBOURS := u_timescale.second_held u_timescale.second_crossed \
	u_timescale.correction_carry_before[0] u_timescale.pps_remaining[0] \
	u_timescale.correction_carry_before[1] u_timescale.pps_remaining[1]

# the SRAM gates' feeds leave the register tree's root buffer for a branch of their own, and the latest second-level
# buffer takes the root's size
ECO_CLOCK_SCRIPT := flow/eco_memory_branch.tcl
