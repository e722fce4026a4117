# Repairs keep the reset gates between input ports and registers, so that the sign-off
# register checks can still pair the layout with the RTL.
set_opt_config -keep_reset_gates 1
