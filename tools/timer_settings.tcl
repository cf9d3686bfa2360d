# The router's timer by default times the inputs of a gate that one net drives as switching together, which the
# sign-off timer does not do. The project's own timing scripts turn it off, so that flat timing and each engine
# alone are read with the sign-off timer's delay model.
set_joint_inputs 0
