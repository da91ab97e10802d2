# Sourced by flow/handoff.tcl in each session that writes a timing model.
# By default the router's timer times two inputs of one gate that carry the
# same signal as switching together, and adds that joint switching to the
# gate's delay. The flat block is timed in OpenSTA, as sign-off and the
# hand-off check time it, one input at a time, so the models are written the
# same way.
set_joint_inputs 0
